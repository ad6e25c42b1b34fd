// ============================================================================
// gate_test_inputs_tb.sv
// Clock-gate test inputs in functional, shift and capture
// ============================================================================

`timescale 1ns/1ps

package gate_test_inputs;

    localparam int PHASE_NONE       = 0;
    localparam int PHASE_FUNCTIONAL = 1;
    localparam int PHASE_SHIFT      = 2;
    localparam int PHASE_CAPTURE    = 3;

    int phase = PHASE_NONE;

    // gates seen, and gates that broke a rule in each phase
    int gates           = 0;
    int functional_open = 0;
    int shift_missed    = 0;
    int capture_open    = 0;

endpackage

// ----------------------------------------------------------------------------
// Probe bound into every clock gate
// ----------------------------------------------------------------------------
module gate_test_inputs_probe (
    input logic clk,
    input logic test_enable,
    input logic gclk
);

    import gate_test_inputs::*;

    bit counted         = 1'b0;
    bit pulsed          = 1'b0;
    bit functional_seen = 1'b0;
    bit shift_seen      = 1'b0;
    bit capture_seen    = 1'b0;

    always @(posedge clk) begin
        if (!counted) begin
            counted = 1'b1;
            gates++;
        end
    end

    always @(posedge gclk) begin
        pulsed = 1'b1;
    end

    // Judged at the falling edge, after the rising edge has passed or not
    // passed to the gated clock, and before the latch takes the next enable.
    always @(negedge clk) begin
        if (phase == PHASE_FUNCTIONAL && test_enable && !functional_seen) begin
            functional_seen = 1'b1;
            functional_open++;
            $display("functional: test input high at %m");
        end
        if (phase == PHASE_SHIFT && !pulsed && !shift_seen) begin
            shift_seen = 1'b1;
            shift_missed++;
            $display("shift: clock edge not passed at %m");
        end
        if (phase == PHASE_CAPTURE && test_enable && !capture_seen) begin
            capture_seen = 1'b1;
            capture_open++;
        end
        pulsed = 1'b0;
    end

endmodule

bind fmu_clock_gate gate_test_inputs_probe u_test_inputs_probe (
    .clk         (clk),
    .test_enable (test_enable),
    .gclk        (gclk)
);

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------
module gate_test_inputs_tb;

    import gate_test_inputs::*;

    // Release 3.1 adds 60 gates on scan_en and keeps the 30 gates of 2.0 on
    // test_mode | scan_en.
    localparam int  NEW_GATES = 60;
    localparam int  OLD_GATES = 30;
    localparam int  CYCLES    = 40;
    localparam real PERIOD    = 10.0;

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
        clk  = 1'b0;
        hclk = 1'b0;
        forever begin
            #(PERIOD / 2);
            clk  = ~clk;
            hclk = ~hclk;
        end
    end

    // ---------------------------------------------------------------- phases
    // The test pins change a quarter period after a rising edge. Each phase
    // is judged from the second falling edge after the change, so that
    // every latch holds the new value.
    task automatic run_phase(input int kind, input logic mode, input logic shift);
        test_mode = mode;
        scan_en   = shift;
        repeat (2) @(negedge clk);
        phase = kind;
        repeat (CYCLES) @(posedge clk);
        #(PERIOD / 4);
        phase = PHASE_NONE;
    endtask

    initial begin
        int failures;

        rst_n          = 1'b0;
        hresetn        = 1'b0;
        chain_w_data   = '0;
        chain_w_valid  = 1'b0;
        chain_w_last   = 1'b0;
        chain_w_dest   = '0;
        chain_e_credit = 1'b0;
        kp_data        = '0;
        kp_valid       = 1'b0;
        kp_last        = 1'b0;
        res_ready      = 1'b1;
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

        repeat (8) @(posedge clk);
        #(PERIOD / 4);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        repeat (8) @(posedge clk);
        #(PERIOD / 4);

        run_phase(PHASE_FUNCTIONAL, 1'b0, 1'b0);
        run_phase(PHASE_SHIFT, 1'b0, 1'b1);
        run_phase(PHASE_SHIFT, 1'b1, 1'b1);
        run_phase(PHASE_CAPTURE, 1'b1, 1'b0);

        // verdict
        failures = 0;
        $display("%0d gates: %0d with the test input high in functional mode, %0d closed in shift, %0d open in capture",
                 gates, functional_open, shift_missed, capture_open);
        if (gates != NEW_GATES + OLD_GATES) begin
            $display("BENCH FAIL %0d clock gates, expected %0d", gates, NEW_GATES + OLD_GATES);
            failures++;
        end
        if (functional_open != 0) begin
            $display("BENCH FAIL %0d gates with the test input high in functional mode", functional_open);
            failures++;
        end
        if (shift_missed != 0) begin
            $display("BENCH FAIL %0d gates closed in shift", shift_missed);
            failures++;
        end
        if (capture_open != OLD_GATES) begin
            $display("BENCH FAIL %0d gates open in capture, expected the %0d gates of release 2.0",
                     capture_open, OLD_GATES);
            failures++;
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
