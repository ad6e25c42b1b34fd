// ============================================================================
// counter_saturation_tb.sv
// Event counters of control held at their maximum
// ============================================================================

`timescale 1ns/1ps

module counter_saturation_tb;

    // Counters saturate at 0xFFFFF, which no frame of the locked testbench
    // comes near, so control is driven alone with every event held high.
    localparam int          COUNTERS   = 5;
    localparam int          EVENTS     = (1 << 20) + 64;
    localparam logic [19:0] COUNT_MAX  = 20'hF_FFFF;
    localparam int          WAIT_LIMIT = 64;
    localparam real         PERIOD     = 1.0;

    localparam logic [9:0] ADDR_CTRL     = 10'h001;
    localparam logic [9:0] ADDR_COUNT    [COUNTERS] = '{10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C};
    localparam string      COUNT_NAME    [COUNTERS] = '{"KP_DROPPED", "LM_COUNT", "LM_DROPPED", "CAND_COUNT",
                                                        "MATCH_COUNT"};

    // ---------------------------------------------------------------- control
    logic        clk;
    logic        rst_n;
    logic        reg_req;
    logic [9:0]  reg_addr;
    logic        reg_write;
    logic [21:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [4:0]  events;
    logic [1:0]  phase;
    logic        engine_on;
    logic        load_start;

    fmu_ctrl u_ctrl (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (1'b0),
        .reg_req           (reg_req),
        .reg_addr          (reg_addr),
        .reg_write         (reg_write),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .irq_source        (),
        .load_complete     (1'b0),
        .loader_drained    (1'b0),
        .intake_idle       (1'b1),
        .intake_end_seen   (1'b0),
        .gate_idle         (1'b1),
        .fetch_idle        (1'b1),
        .array_idle        (1'b1),
        .tracker_idle      (1'b1),
        .match_done        (1'b0),
        .final_done        (1'b0),
        .kp_dropped_inc    (events[0]),
        .lm_count_inc      (events[1]),
        .lm_dropped_inc    (events[2]),
        .cand_inc          (events[3]),
        .match_inc         (events[4]),
        .phase             (phase),
        .engine_on         (engine_on),
        .load_start        (load_start),
        .final_start       (),
        .aborting          (),
        .cfg_enable        (),
        .cfg_instance      (),
        .cfg_sx            (),
        .cfg_sy            (),
        .cfg_gate_thr      (),
        .cfg_ratio         (),
        .cfg_reject_single (),
        .cfg_dist_max      ()
    );

    initial begin
        clk = 1'b0;
        forever begin
            #(PERIOD / 2);
            clk = ~clk;
        end
    end

    // ---------------------------------------------------------------- register access
    int failures = 0;

    task automatic access(input logic write, input logic [9:0] address, input logic [21:0] data,
                          output logic [31:0] value);
        int waited;
        reg_addr  = address;
        reg_write = write;
        reg_wdata = data;
        reg_req   = 1'b1;
        waited    = 0;
        while (!reg_ack) begin
            @(posedge clk);
            #(PERIOD / 4);
            if (++waited > WAIT_LIMIT) begin
                $display("BENCH FAIL no acknowledge of address 0x%03h", address);
                $finish;
            end
        end
        value   = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack) begin
            @(posedge clk);
            #(PERIOD / 4);
        end
    endtask

    task automatic expect_counts(input string when, input logic [19:0] expected);
        logic [31:0] value;
        for (int counter = 0; counter < COUNTERS; counter++) begin
            access(1'b0, ADDR_COUNT[counter], '0, value);
            if (value !== {12'd0, expected}) begin
                $display("BENCH FAIL %s: %s reads 0x%05h, expected 0x%05h", when, COUNT_NAME[counter], value,
                         expected);
                failures++;
            end
        end
    endtask

    // ---------------------------------------------------------------- sequence
    initial begin
        logic [31:0] value;

        rst_n     = 1'b0;
        reg_req   = 1'b0;
        reg_addr  = '0;
        reg_write = 1'b0;
        reg_wdata = '0;
        events    = '0;
        repeat (4) @(posedge clk);
        #(PERIOD / 4);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #(PERIOD / 4);
        expect_counts("after reset", 20'd0);

        // every counter past its maximum
        events = '1;
        repeat (EVENTS) @(posedge clk);
        #(PERIOD / 4);
        events = '0;
        repeat (4) @(posedge clk);
        #(PERIOD / 4);
        expect_counts("after 2^20 + 64 events", COUNT_MAX);

        // a core reset clears the saturated counters
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(PERIOD / 4);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #(PERIOD / 4);
        expect_counts("after a core reset", 20'd0);

        // so does Load entry
        events = '1;
        repeat (EVENTS) @(posedge clk);
        #(PERIOD / 4);
        events = '0;
        access(1'b1, ADDR_CTRL, 22'h1, value);
        repeat (4) @(posedge clk);
        #(PERIOD / 4);
        if (!engine_on || phase != 2'd0) begin
            $display("BENCH FAIL the engine is not in Load after the enable");
            failures++;
        end
        expect_counts("after Load entry", 20'd0);

        if (failures == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
