// ============================================================================
// fmu_reset_sync.sv
// Reset synchronizer, asynchronous assertion and synchronous release
// ============================================================================

module fmu_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst_n
);

    logic [1:0] stages;

    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    assign rst_n = stages[1];

endmodule
