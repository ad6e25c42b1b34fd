// ============================================================================
// fakeram7_256x256.sv
// Simulation model of the 256x256 SRAM macro
// ============================================================================

module fakeram7_256x256 (
    input  logic          clk,
    output logic [255:0]  rd_out,
    input  logic [7:0]    addr_in,
    input  logic          we_in,
    input  logic [255:0]  wd_in,
    input  logic          ce_in
);

    logic [255:0] memory [256];
    logic [63:0]  pattern;
    logic [255:0] noise;

    // Read data is defined only in the cycle after a read. In every other
    // cycle the output carries a changing pattern (unknown in a four-state
    // run), so a reader that takes stale data fails.
    always_ff @(posedge clk) begin
        pattern <= pattern + 64'h9E37_79B9_7F4A_7C15;
    end

    assign noise = {4{pattern}};

    // single port
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= noise;
        end
    end

endmodule
