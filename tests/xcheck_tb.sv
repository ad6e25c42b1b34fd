// ============================================================================
// xcheck_tb.sv
// Unknown control outputs after reset and under keypoint traffic
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_PERIOD  = 0.9375;
    localparam real HCLK_PERIOD = 2.5;
    localparam real RESET_TIME  = 10.0;
    localparam int  SETTLE      = 4;
    localparam int  WATCH       = 400;

    // keypoint traffic
    localparam int  IDLE_CYCLES = 120;
    localparam int  KEYPOINTS   = 8;
    localparam int  WAIT_LIMIT  = 2000;
    localparam int  POLL_LIMIT  = 100;

    // register offsets present in every release
    localparam logic [11:0] ADDR_CTRL     = 12'h004;
    localparam logic [11:0] ADDR_GRID     = 12'h008;
    localparam logic [11:0] ADDR_GATE_THR = 12'h00C;
    localparam logic [11:0] ADDR_RATIO    = 12'h010;
    localparam logic [11:0] ADDR_STATUS   = 12'h014;
    localparam logic [11:0] ADDR_IRQ_EN   = 12'h018;
    localparam logic [11:0] ADDR_DROPPED  = 12'h020;

    // ---------------------------------------------------------------- ports
    logic         clk;
    logic         rst_n;
    logic         hclk;
    logic         hresetn;
    logic [127:0] chain_w_data;
    logic         chain_w_valid;
    logic         chain_w_last;
    logic [1:0]   chain_w_dest;
    logic         chain_w_credit;
    logic [127:0] chain_e_data;
    logic         chain_e_valid;
    logic         chain_e_last;
    logic [1:0]   chain_e_dest;
    logic         chain_e_credit;
    logic [255:0] kp_data;
    logic         kp_valid;
    logic         kp_last;
    logic         kp_ready;
    logic [63:0]  res_data;
    logic         res_valid;
    logic         res_ready;
    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic [31:0]  hrdata;
    logic         hreadyout;
    logic         hresp;
    logic         irq;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    mantella_fmu dut (.*);

    // ---------------------------------------------------------------- clocks
    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    // ---------------------------------------------------------------- idle inputs
    initial begin
        chain_w_data   = '0;
        chain_w_valid  = 1'b0;
        chain_w_last   = 1'b0;
        chain_w_dest   = '0;
        chain_e_credit = 1'b0;
        kp_data        = '0;
        kp_valid       = 1'b0;
        kp_last        = 1'b0;
        res_ready      = 1'b0;
        hsel           = 1'b0;
        haddr          = '0;
        htrans         = '0;
        hwrite         = 1'b0;
        hsize          = '0;
        hwdata         = '0;
        hready         = 1'b1;
        scan_en        = 1'b0;
        test_mode      = 1'b0;
        scan_in        = '0;
    end

    // ---------------------------------------------------------------- resets
    bit watching;

    initial begin
        watching = 1'b0;
        rst_n    = 1'b0;
        hresetn  = 1'b0;
        #(RESET_TIME);
        rst_n    = 1'b1;
        hresetn  = 1'b1;
        repeat (SETTLE) @(posedge clk);
        watching = 1'b1;
        repeat (WATCH) @(posedge clk);
        watching = 1'b0;
        keypoint_traffic();
        report();
        $finish;
    end

    // ---------------------------------------------------------------- control outputs
    // Outputs are sampled mid-cycle of each clock, away from both edges.
    int samples;
    int unknown_core;
    int unknown_fabric;

    initial begin
        $timeformat(-9, 3, " ns", 10);
        samples        = 0;
        unknown_core   = 0;
        unknown_fabric = 0;
    end

    always @(negedge clk) begin
        if (watching) begin
            samples++;
            if ($isunknown({kp_ready, res_valid, chain_e_valid, chain_w_credit})) begin
                unknown_core++;
                if (unknown_core <= 10) begin
                    $display("%t  unknown core output: kp_ready %b res_valid %b chain_e_valid %b chain_w_credit %b",
                             $realtime, kp_ready, res_valid, chain_e_valid, chain_w_credit);
                end
            end
        end
    end

    always @(negedge hclk) begin
        if (watching) begin
            if ($isunknown({hreadyout, hresp, irq})) begin
                unknown_fabric++;
                if (unknown_fabric <= 10) begin
                    $display("%t  unknown fabric output: hreadyout %b hresp %b irq %b", $realtime, hreadyout, hresp,
                             irq);
                end
            end
        end
    end

    // ---------------------------------------------------------------- keypoint traffic
    // The block is enabled and loads one frame while kp_data is unknown in
    // every cycle in which kp_valid is low, and kp_valid toggles every cycle.
    // The frame is then run to Done through an empty landmark list, so that
    // res_valid, res_data and irq change under the check as well.
    localparam int CONTROLS = 8;
    localparam string CONTROL_NAME [CONTROLS] = '{"kp_ready", "res_valid", "chain_e_valid", "chain_w_credit",
                                                  "hreadyout", "hresp", "irq", "res_data"};

    bit    traffic;
    int    traffic_samples;
    int    traffic_hclk_samples;
    int    unknown_traffic [CONTROLS];
    string sequence_fault;
    int    beats_taken;
    int    records_taken;
    int    beats_held;
    int    credits_received;
    int    credits_used;

    // ---------------------------------------------------------------- traffic checks
    function automatic void check_control(int index, logic [63:0] value);
        if ($isunknown(value)) begin
            unknown_traffic[index]++;
            if (unknown_traffic[index] <= 10) begin
                $display("%t  unknown %s", $realtime, CONTROL_NAME[index]);
            end
        end
    endfunction

    always @(negedge clk) begin
        if (traffic) begin
            traffic_samples++;
            check_control(0, 64'(kp_ready));
            check_control(1, 64'(res_valid));
            check_control(2, 64'(chain_e_valid));
            check_control(3, 64'(chain_w_credit));
            check_control(4, 64'(hreadyout));
            check_control(5, 64'(hresp));
            check_control(6, 64'(irq));
            if (res_valid === 1'b1) begin
                check_control(7, res_data);
            end
        end
    end

    always @(negedge hclk) begin
        if (traffic) begin
            traffic_hclk_samples++;
            check_control(4, 64'(hreadyout));
            check_control(5, 64'(hresp));
            check_control(6, 64'(irq));
        end
    end

    // chain credits granted to this bench as the west sender
    always @(negedge clk) begin
        if (rst_n && chain_w_credit === 1'b1) begin
            credits_received++;
        end
    end

    function automatic void fault(string reason);
        if (sequence_fault == "") begin
            sequence_fault = reason;
            $display("%t  %s", $realtime, reason);
        end
    endfunction

    // ---------------------------------------------------------------- AHB-Lite master
    // Inputs change on the falling edge of hclk. The bus has this one slave,
    // so hready follows hreadyout through the data phase.
    task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        int waits;

        read_data = 'x;
        if (sequence_fault != "") begin
            return;
        end

        @(negedge hclk);
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = address;
        hwrite = write;
        hsize  = 3'd2;

        @(negedge hclk);
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = write ? data : 32'd0;
        waits  = 0;
        forever begin
            hready = (hreadyout === 1'b1);
            if (hready) begin
                break;
            end
            if (waits == WAIT_LIMIT) begin
                fault($sformatf("access to %h never completed", address));
                hready = 1'b1;
                return;
            end
            waits++;
            @(negedge hclk);
        end

        if (hresp !== 1'b0) begin
            fault($sformatf("access to %h answered with hresp %b", address, hresp));
        end
        read_data = hrdata;
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bus_access(1'b1, address, data, unused);
    endtask

    // ---------------------------------------------------------------- keypoint sender
    // One cycle with kp_valid low and kp_data unknown comes before every
    // beat, and a beat is held until kp_ready takes it.
    task automatic kp_gap();
        @(negedge clk);
        kp_valid = 1'b0;
        kp_last  = 1'b0;
        kp_data  = 'x;
    endtask

    task automatic kp_beat(input logic [255:0] data, input logic last);
        int waits;

        if (sequence_fault != "") begin
            return;
        end
        kp_gap();

        @(negedge clk);
        kp_valid = 1'b1;
        kp_last  = last;
        kp_data  = data;
        waits    = 0;
        while (kp_ready !== 1'b1) begin
            if (waits == WAIT_LIMIT) begin
                fault($sformatf("keypoint beat %0d never taken", beats_taken));
                return;
            end
            waits++;
            beats_held++;
            @(negedge clk);
        end
        beats_taken++;
        records_taken += last;
    endtask

    task automatic kp_wait_ready(string event_name);
        for (int cycle = 0; kp_ready !== 1'b1; cycle++) begin
            if (cycle == WAIT_LIMIT) begin
                fault($sformatf("kp_ready not high within %0d clk cycles of %s", WAIT_LIMIT, event_name));
                return;
            end
            @(negedge clk);
        end
    endtask

    // Keypoints lie in rising cells of grid row 0 at the reset cell size, so
    // every one is kept.
    task automatic send_frame();
        logic [255:0] header;
        logic [255:0] low_half;
        logic [255:0] high_half;

        for (int keypoint = 0; keypoint < KEYPOINTS; keypoint++) begin
            header        = '0;
            header[14:0]  = 15'((keypoint * 70 + 5) * 16);
            header[30:16] = 15'((keypoint * 4 + 20) * 16);
            for (int i = 0; i < 32; i++) begin
                low_half[8 * i +: 8]  = 8'(keypoint * 37 + i * 11);
                high_half[8 * i +: 8] = 8'(keypoint * 53 + i * 7 + 128);
            end
            kp_beat(header, 1'b0);
            kp_beat(low_half, 1'b0);
            kp_beat(high_half, 1'b1);
        end

        header      = '0;
        header[255] = 1'b1;
        kp_beat(header, 1'b1);
        kp_gap();
    endtask

    // ---------------------------------------------------------------- landmark end record
    task automatic send_landmark_end();
        if (sequence_fault != "") begin
            return;
        end
        for (int cycle = 0; credits_received == credits_used; cycle++) begin
            if (cycle == WAIT_LIMIT) begin
                fault("no chain credit granted");
                return;
            end
            @(negedge clk);
        end

        @(negedge clk);
        chain_w_valid      = 1'b1;
        chain_w_last       = 1'b1;
        chain_w_dest       = 2'd0;
        chain_w_data       = '0;
        chain_w_data[127]  = 1'b1;
        credits_used++;

        @(negedge clk);
        chain_w_valid = 1'b0;
        chain_w_last  = 1'b0;
        chain_w_data  = '0;
    endtask

    // ---------------------------------------------------------------- sequence
    task automatic keypoint_traffic();
        logic [31:0] status;
        logic [31:0] dropped;

        // only after a clean reset check
        if (samples == 0 || unknown_core != 0 || unknown_fabric != 0) begin
            return;
        end

        traffic = 1'b1;
        @(negedge clk);
        kp_data   = 'x;
        res_ready = 1'b1;

        // Configuration is copied into the engine when the enable bit starts
        // Load, so it is written first. Only fields of release 1.0 are used.
        bus_write(ADDR_GRID, 32'h0000_0066);
        bus_write(ADDR_GATE_THR, 32'h0000_0400);
        bus_write(ADDR_RATIO, 32'h0000_00CC);
        bus_write(ADDR_IRQ_EN, 32'h0000_0001);
        bus_write(ADDR_CTRL, 32'h0000_0001);
        if (sequence_fault == "") begin
            kp_wait_ready("the enable write");
        end

        // idle stream with unknown data
        repeat (IDLE_CYCLES) @(negedge clk);

        send_frame();

        // landmarks only after load-done
        for (int poll = 0; sequence_fault == ""; poll++) begin
            bus_access(1'b0, ADDR_STATUS, 32'd0, status);
            if (status[0] === 1'b1) begin
                break;
            end
            if (poll == POLL_LIMIT) begin
                fault($sformatf("STATUS.LOAD_DONE not set after %0d reads", POLL_LIMIT));
            end
        end
        bus_access(1'b0, ADDR_DROPPED, 32'd0, dropped);
        if (sequence_fault == "" && dropped !== 32'd0) begin
            fault($sformatf("KP_DROPPED reads %h after the frame's load", dropped));
        end
        send_landmark_end();

        // frame done, cleared, and Load again
        for (int cycle = 0; sequence_fault == "" && irq !== 1'b1; cycle++) begin
            if (cycle == WAIT_LIMIT) begin
                fault($sformatf("irq not high within %0d hclk cycles of the landmark end record", WAIT_LIMIT));
            end
            @(negedge hclk);
        end
        bus_write(ADDR_STATUS, 32'h0000_0002);
        if (sequence_fault == "") begin
            kp_wait_ready("the FRAME_DONE clear");
        end
        repeat (IDLE_CYCLES) @(negedge clk);
        traffic = 1'b0;
    endtask

    // ---------------------------------------------------------------- verdict
    function automatic void report();
        string unknown_list;

        unknown_list = "";
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_traffic[index] != 0) begin
                unknown_list = {unknown_list, $sformatf(" %s %0d", CONTROL_NAME[index], unknown_traffic[index])};
            end
        end

        if (samples == 0) begin
            $error("XCHECK FAIL no samples taken");
        end else if (unknown_core != 0 || unknown_fabric != 0) begin
            $error("XCHECK FAIL %0d clk and %0d hclk samples with unknown control outputs", unknown_core,
                   unknown_fabric);
        end else if (traffic_samples == 0) begin
            $error("XCHECK FAIL keypoint traffic not run");
        end else if (unknown_list != "") begin
            unknown_list = $sformatf("%s (of %0d clk and %0d hclk)", unknown_list, traffic_samples,
                                     traffic_hclk_samples);
            if (sequence_fault != "") begin
                unknown_list = {unknown_list, ", then ", sequence_fault};
            end
            $error("XCHECK FAIL keypoint traffic with kp_data unknown, unknown output samples:%s", unknown_list);
        end else if (sequence_fault != "") begin
            $error("XCHECK FAIL keypoint traffic stopped: %s", sequence_fault);
        end else if (records_taken != KEYPOINTS + 1) begin
            $error("XCHECK FAIL keypoint traffic took %0d records of %0d", records_taken, KEYPOINTS + 1);
        end else begin
            $display("XCHECK PASS %0d clk cycles from %0d after reset, then %0d clk cycles of keypoint traffic",
                     samples, SETTLE, traffic_samples);
            $display("keypoint traffic: %0d records in %0d beats, %0d cycles held by kp_ready, frame run to Done",
                     records_taken, beats_taken, beats_held);
        end
    endfunction

endmodule
