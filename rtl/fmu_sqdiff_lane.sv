// ============================================================================
// fmu_sqdiff_lane.sv
// Squared difference of two signed bytes
// ============================================================================

module fmu_sqdiff_lane (
    input  logic        clk,
    input  logic [7:0]  keypoint_byte,
    input  logic [7:0]  query_byte,
    output logic [15:0] square
);

    logic [8:0]  forward;
    logic [7:0]  backward;
    logic [7:0]  magnitude_next;
    logic [7:0]  magnitude;
    logic [15:0] square_next;

    // absolute difference
    // Both subtractions run in parallel and the sign of the 9-bit one picks the
    // result. The 8-bit one wraps, but it is only taken when it is positive.
    assign forward        = {keypoint_byte[7], keypoint_byte} - {query_byte[7], query_byte};
    assign backward       = query_byte - keypoint_byte;
    assign magnitude_next = forward[8] ? backward : forward[7:0];

    always_ff @(posedge clk) begin
        magnitude <= magnitude_next;
    end

    // square
    assign square_next = {8'd0, magnitude} * {8'd0, magnitude};

    always_ff @(posedge clk) begin
        square <= square_next;
    end

endmodule
