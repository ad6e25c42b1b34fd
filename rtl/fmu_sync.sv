// ============================================================================
// fmu_sync.sv
// Two-flop synchronizer for a single level
// ============================================================================

module fmu_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic capture;

    // The first stage has no reset to keep logic out of its input. The output
    // shows the real input level from the second cycle after reset.
    always_ff @(posedge clk) begin
        capture <= d;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            q <= RESET_VALUE;
        end else begin
            q <= capture;
        end
    end

endmodule
