// ============================================================================
// fmu_mahalanobis.sv
// Gate test of one keypoint, five stages
// ============================================================================

module fmu_mahalanobis (
    input  logic        clk,

    // first stage
    input  logic [14:0] x,
    input  logic [14:0] y,
    input  logic [16:0] u,
    input  logic [16:0] v,

    // third stage
    input  logic [15:0] a,
    input  logic [15:0] b,
    input  logic [15:0] c,

    // fifth stage
    input  logic [15:0] threshold,

    output logic        pass
);

    // ========================================================================
    // Differences
    // ========================================================================

    // A saturated difference fails the gate whatever its value, so only the
    // low twelve bits are kept and the flag travels with them.
    logic signed [17:0] dx_full;
    logic signed [17:0] dy_full;
    logic               dx_saturated;
    logic               dy_saturated;
    logic signed [11:0] dx;
    logic signed [11:0] dy;
    logic               saturated1;

    assign dx_full      = $signed({3'd0, x}) - $signed({u[16], u});
    assign dy_full      = $signed({3'd0, y}) - $signed({v[16], v});
    assign dx_saturated = (dx_full[17:11] != 7'h00) & (dx_full[17:11] != 7'h7F);
    assign dy_saturated = (dy_full[17:11] != 7'h00) & (dy_full[17:11] != 7'h7F);

    always_ff @(posedge clk) begin
        dx         <= dx_full[11:0];
        dy         <= dy_full[11:0];
        saturated1 <= dx_saturated | dy_saturated;
    end

    // ========================================================================
    // Products of differences
    // ========================================================================

    // The squares are never negative and at most 2^18.
    logic signed [23:0] dx_dx;
    logic signed [23:0] dx_dy;
    logic signed [23:0] dy_dy;
    logic [18:0]        xx;
    logic signed [19:0] xy;
    logic [18:0]        yy;
    logic               saturated2;

    assign dx_dx = dx * dx;
    assign dx_dy = dx * dy;
    assign dy_dy = dy * dy;

    always_ff @(posedge clk) begin
        xx         <= 19'(dx_dx >>> 4);
        xy         <= 20'(dx_dy >>> 4);
        yy         <= 19'(dy_dy >>> 4);
        saturated2 <= saturated1;
    end

    // ========================================================================
    // Partial products with the information terms
    // ========================================================================

    // Each 16 x 20 product is split on bit 10 of the second factor, so that
    // this stage holds two 16 x 10 multipliers and the next one their sum.
    logic signed [25:0] a_low_product;
    logic signed [25:0] a_high_product;
    logic signed [25:0] b_low_product;
    logic signed [25:0] b_high_product;
    logic signed [25:0] c_low_product;
    logic signed [25:0] c_high_product;
    logic signed [25:0] a_low;
    logic signed [25:0] a_high;
    logic signed [25:0] b_low;
    logic signed [25:0] b_high;
    logic signed [25:0] c_low;
    logic signed [25:0] c_high;
    logic               saturated3;

    assign a_low_product  = $signed(a) * $signed({1'b0, xx[9:0]});
    assign a_high_product = $signed(a) * $signed({1'b0, xx[18:10]});
    assign b_low_product  = $signed(b) * $signed({1'b0, xy[9:0]});
    assign b_high_product = $signed(b) * $signed(xy[19:10]);
    assign c_low_product  = $signed(c) * $signed({1'b0, yy[9:0]});
    assign c_high_product = $signed(c) * $signed({1'b0, yy[18:10]});

    always_ff @(posedge clk) begin
        a_low      <= a_low_product;
        a_high     <= a_high_product;
        b_low      <= b_low_product;
        b_high     <= b_high_product;
        c_low      <= c_low_product;
        c_high     <= c_high_product;
        saturated3 <= saturated2;
    end

    // ========================================================================
    // Floored terms
    // ========================================================================

    // floor(p * q / 2^13) with q = q_high * 2^10 + q_low equals
    // floor((p * q_high + floor(p * q_low / 2^10)) / 2^3). The cross term
    // uses 2b, so it is shifted by one place less.
    logic signed [26:0] a_sum;
    logic signed [26:0] b_sum;
    logic signed [26:0] c_sum;
    logic signed [23:0] a_term;
    logic signed [24:0] b_term;
    logic signed [23:0] c_term;
    logic               saturated4;

    assign a_sum = 27'(a_high) + 27'(a_low >>> 10);
    assign b_sum = 27'(b_high) + 27'(b_low >>> 10);
    assign c_sum = 27'(c_high) + 27'(c_low >>> 10);

    always_ff @(posedge clk) begin
        a_term     <= 24'(a_sum >>> 3);
        b_term     <= 25'(b_sum >>> 2);
        c_term     <= 24'(c_sum >>> 3);
        saturated4 <= saturated3;
    end

    // ========================================================================
    // Threshold
    // ========================================================================

    // m <= threshold is tested as the sign of threshold - m, which a negative
    // m passes as well.
    logic signed [26:0] slack;

    assign slack = $signed({11'd0, threshold}) - 27'(a_term) - 27'(b_term) - 27'(c_term);

    always_ff @(posedge clk) begin
        pass <= ~saturated4 & (slack >= 0);
    end

endmodule
