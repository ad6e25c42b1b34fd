// ============================================================================
// xcheck_tb.sv
// Unknown-value check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_PERIOD  = 0.9375;
    localparam real HCLK_PERIOD = 2.5;
    localparam real RESET_TIME  = 10.0;
    localparam int  SETTLE      = 4;
    localparam int  WATCH       = 400;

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

    function automatic void report();
        if (samples == 0) begin
            $error("XCHECK FAIL no samples taken");
        end else if (unknown_core != 0 || unknown_fabric != 0) begin
            $error("XCHECK FAIL %0d clk and %0d hclk samples with unknown control outputs", unknown_core,
                   unknown_fabric);
        end else begin
            $display("XCHECK PASS %0d clk cycles from %0d after reset", samples, SETTLE);
        end
    endfunction

endmodule
