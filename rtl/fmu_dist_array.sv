// ============================================================================
// fmu_dist_array.sv
// Query registers, squared-difference lanes, adder tree
// ============================================================================

module fmu_dist_array #(
    parameter int LANES = 32
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,

    // query load
    input  logic               q_we,
    input  logic [1:0]         q_slot,
    input  logic [1:0]         q_beat,
    input  logic [127:0]       q_data,

    // descriptor rows from the fetcher
    input  logic               row_valid,
    input  logic [8*LANES-1:0] row_data,
    input  logic [1:0]         row_part,
    input  logic               row_has_kp,
    input  logic [8:0]         row_kp,
    input  logic [1:0]         row_slot,
    input  logic [7:0]         row_lm_index,
    input  logic               row_lm_end,
    input  logic               row_frame_end,

    // distances to the tracker
    output logic               dist_valid,
    output logic [21:0]        dist_value,
    output logic               dist_has_kp,
    output logic [8:0]         dist_kp,
    output logic [1:0]         dist_slot,
    output logic [7:0]         dist_lm_index,
    output logic               dist_lm_end,
    output logic               dist_frame_end,

    output logic               array_idle
);

    localparam int PARTS   = 64 / LANES;
    localparam int GROUPS3 = LANES / 4;
    localparam int GROUPS4 = LANES / 16;

    // ========================================================================
    // Query registers
    // ========================================================================

    // Each 128-bit beat of each slot has its own clock gate, so a load clocks
    // only the beat being written and the registers need no hold multiplexer.
    logic [511:0] query [3];

    for (genvar s = 0; s < 3; s++) begin : g_slot
        for (genvar b = 0; b < 4; b++) begin : g_beat
            logic         beat_enable;
            logic         beat_clock;
            logic [127:0] beat_data;

            assign beat_enable = q_we & (q_slot == 2'(s)) & (q_beat == 2'(b));

            fmu_clock_gate u_query_gate (
                .clk         (clk),
                .enable      (beat_enable),
                .test_enable (test_enable),
                .gclk        (beat_clock)
            );

            always_ff @(posedge beat_clock) begin
                beat_data <= q_data;
            end

            assign query[s][128*b +: 128] = beat_data;
        end
    end

    // query of the row's slot
    logic [511:0] slot_query;

    always_comb begin
        case (row_slot)
            2'd0:    slot_query = query[0];
            2'd1:    slot_query = query[1];
            default: slot_query = query[2];
        endcase
    end

    // ========================================================================
    // Tags
    // ========================================================================

    typedef struct packed {
        logic [1:0] part;
        logic       has_kp;
        logic [8:0] kp;
        logic [1:0] slot;
        logic [7:0] lm_index;
        logic       lm_end;
        logic       frame_end;
    } tag_t;

    logic stage1_valid;
    logic stage2_valid;
    logic stage3_valid;
    logic stage4_valid;
    tag_t row_tag;
    tag_t stage1_tag;
    tag_t stage2_tag;
    tag_t stage3_tag;
    tag_t stage4_tag;

    assign row_tag = '{part:      row_part,
                       has_kp:    row_has_kp,
                       kp:        row_kp,
                       slot:      row_slot,
                       lm_index:  row_lm_index,
                       lm_end:    row_lm_end,
                       frame_end: row_frame_end};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage1_valid <= row_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (row_valid) begin
            stage1_tag <= row_tag;
        end
        if (stage1_valid) begin
            stage2_tag <= stage1_tag;
        end
        if (stage2_valid) begin
            stage3_tag <= stage2_tag;
        end
        if (stage3_valid) begin
            stage4_tag <= stage3_tag;
        end
    end

    // ========================================================================
    // Lanes and adder tree
    // ========================================================================

    // The lane and tree registers are clocked only while a row is in flight.
    logic datapath_enable;
    logic datapath_clock;

    assign datapath_enable = row_valid | stage1_valid | stage2_valid | stage3_valid;

    fmu_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (test_enable),
        .gclk        (datapath_clock)
    );

    // lanes
    logic [15:0] square [LANES];
    logic [1:0]  part_index;

    assign part_index = row_part & 2'(PARTS - 1);

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic [8:0] byte_offset;

        assign byte_offset = 9'(8 * (LANES * part_index + i));

        fmu_sqdiff_lane u_lane (
            .clk           (datapath_clock),
            .keypoint_byte (row_data[8*i +: 8]),
            .query_byte    (slot_query[byte_offset +: 8]),
            .square        (square[i])
        );
    end

    // sums of four squares
    logic [17:0] sum3 [GROUPS3];

    for (genvar g = 0; g < GROUPS3; g++) begin : g_sum3
        always_ff @(posedge datapath_clock) begin
            sum3[g] <= 18'(square[4*g]) + 18'(square[4*g+1]) + 18'(square[4*g+2]) + 18'(square[4*g+3]);
        end
    end

    // sums of sixteen squares
    logic [19:0] sum4 [GROUPS4];

    for (genvar g = 0; g < GROUPS4; g++) begin : g_sum4
        always_ff @(posedge datapath_clock) begin
            sum4[g] <= 20'(sum3[4*g]) + 20'(sum3[4*g+1]) + 20'(sum3[4*g+2]) + 20'(sum3[4*g+3]);
        end
    end

    // ========================================================================
    // Accumulator
    // ========================================================================

    logic [21:0] row_sum;
    logic [21:0] accumulator_base;
    logic        stage4_first;
    logic        stage4_last;

    always_comb begin
        row_sum = '0;
        for (int g = 0; g < GROUPS4; g++) begin
            row_sum = row_sum + 22'(sum4[g]);
        end
    end

    assign stage4_first     = stage4_tag.part == 2'd0;
    assign stage4_last      = stage4_tag.part == 2'(PARTS - 1);
    assign accumulator_base = stage4_first ? 22'd0 : dist_value;

    always_ff @(posedge clk) begin
        if (stage4_valid && stage4_tag.has_kp) begin
            dist_value <= accumulator_base + row_sum;
        end
    end

    // ========================================================================
    // Output
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dist_valid <= 1'b0;
        end else begin
            dist_valid <= stage4_valid & (stage4_last | ~stage4_tag.has_kp);
        end
    end

    always_ff @(posedge clk) begin
        if (stage4_valid) begin
            dist_has_kp    <= stage4_tag.has_kp;
            dist_kp        <= stage4_tag.kp;
            dist_slot      <= stage4_tag.slot;
            dist_lm_index  <= stage4_tag.lm_index;
            dist_lm_end    <= stage4_tag.lm_end;
            dist_frame_end <= stage4_tag.frame_end;
        end
    end

    assign array_idle = ~(row_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | dist_valid);

endmodule
