// ============================================================================
// scan_shift_tb.sv
// Flush test of the sixteen stitched scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS     = 16;
    localparam int  MAX_LENGTH = 800;
    localparam int  PATTERN    = 64;
    localparam int  CYCLES     = MAX_LENGTH + PATTERN + 1;
    localparam real PERIOD     = 10.0;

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

    // ---------------------------------------------------------------- shift clocks
    // Both clocks run in phase at the shift period, as in the shift mode.
    initial begin
        clk  = 1'b0;
        hclk = 1'b0;
        forever begin
            #(PERIOD / 2);
            clk  = ~clk;
            hclk = ~hclk;
        end
    end

    // ---------------------------------------------------------------- chain table
    logic [31:0] table_rows [CHAINS];
    int          length     [CHAINS];
    logic        inverted   [CHAINS];
    int          longest;

    initial begin
        string path;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no chain table: give +chains=FILE");
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            table_rows[chain] = 'x;
        end
        $readmemh(path, table_rows);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(table_rows[chain])) begin
                $fatal(1, "chain table %s has no row for chain %0d", path, chain);
            end
            length[chain]   = int'(table_rows[chain][31:16]);
            inverted[chain] = table_rows[chain][0];
            if (length[chain] > MAX_LENGTH) begin
                $fatal(1, "chain %0d holds %0d flops, over %0d", chain, length[chain], MAX_LENGTH);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
    end

    // ---------------------------------------------------------------- patterns
    // Every chain shifts a sequence of its own, so a link that crosses to
    // another chain shows as wrong data even where the lengths agree.
    logic [63:0] state [CHAINS];
    logic        sent  [CHAINS][CYCLES];

    function automatic logic [63:0] next_state(logic [63:0] value);
        value ^= value << 13;
        value ^= value >> 7;
        value ^= value << 17;
        return value;
    endfunction

    // ---------------------------------------------------------------- flush
    int matches_true     [CHAINS];
    int matches_inverted [CHAINS];
    int failures;

    initial begin
        rst_n          = 1'b1;
        hresetn        = 1'b1;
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
        scan_en        = 1'b1;
        test_mode      = 1'b1;

        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain]            = 64'h9E37_79B9_7F4A_7C15 ^ (64'(chain + 1) * 64'hBF58_476D_1CE4_E5B9);
            matches_true[chain]     = 0;
            matches_inverted[chain] = 0;
        end

        // Each bit is driven mid-cycle and taken by the next rising edge. The
        // flops start unknown, so a chain shorter or longer than its table
        // length shows wrong or unknown bits in the compared window.
        #(PERIOD / 4);
        for (int cycle = 0; cycle <= longest + PATTERN; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                index = cycle - length[chain];
                if (index >= 0 && index < PATTERN) begin
                    if (scan_out[chain] === sent[chain][index]) begin
                        matches_true[chain]++;
                    end
                    if (scan_out[chain] === !sent[chain][index]) begin
                        matches_inverted[chain]++;
                    end
                end
                state[chain]       = next_state(state[chain]);
                sent[chain][cycle] = state[chain][32];
                scan_in[chain]     = sent[chain][cycle];
            end
            @(posedge clk);
            #(PERIOD / 4);
        end

        // verdict per chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string seen;
            string expected;
            if (matches_true[chain] == PATTERN) begin
                seen = "true";
            end else if (matches_inverted[chain] == PATTERN) begin
                seen = "inverted";
            end else begin
                seen = "neither";
            end
            expected = inverted[chain] ? "inverted" : "true";
            $display("chain %2d  %4d flops  expected %s, seen %s (%0d true, %0d inverted of %0d)", chain,
                     length[chain], expected, seen, matches_true[chain], matches_inverted[chain], PATTERN);
            if (seen != expected) begin
                failures++;
            end
        end

        if (failures != 0) begin
            $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        end else begin
            $display("SCAN PASS %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
