// ============================================================================
// fmu_tracker.sv
// Best and second-best tracking, ratio test, conflict table
// ============================================================================

module fmu_tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  cfg_ratio,

    // distances from the array
    input  logic        dist_valid,
    input  logic [21:0] dist_value,
    input  logic        dist_has_kp,
    input  logic [8:0]  dist_kp,
    input  logic [1:0]  dist_slot,
    input  logic [7:0]  dist_lm_index,
    input  logic        dist_lm_end,
    input  logic        dist_frame_end,

    // conflict table
    output logic        conflict_ce,
    output logic        conflict_we,
    output logic [7:0]  conflict_addr,
    output logic [63:0] conflict_wdata,
    input  logic [63:0] conflict_rdata,

    // landmark results
    output logic        lm_result_ce,
    output logic        lm_result_we,
    output logic [7:0]  lm_result_addr,
    output logic [63:0] lm_result_wdata,

    output logic        slot_release,
    output logic [1:0]  slot_release_id,
    output logic        match_done,
    output logic        cand_inc,
    output logic        tracker_idle
);

    localparam logic [21:0] DISTANCE_NONE = 22'h3FFFFF;

    logic candidate;

    assign candidate = dist_valid & dist_has_kp;
    assign cand_inc  = candidate;

    // ========================================================================
    // Best and second best
    // ========================================================================

    // Every distance is below DISTANCE_NONE (64 * 255 * 255 < 2^22 - 1), so an
    // empty entry needs no separate flag.
    logic [21:0] best_distance;
    logic [21:0] second_distance;
    logic [8:0]  best_kp;
    logic        closer_than_best;
    logic        closer_than_second;
    logic [21:0] best_next;
    logic [21:0] second_next;
    logic [8:0]  best_kp_next;
    logic        landmark_end;

    assign closer_than_best   = dist_value < best_distance;
    assign closer_than_second = dist_value < second_distance;
    assign landmark_end       = dist_valid & dist_lm_end;

    always_comb begin
        best_next    = best_distance;
        second_next  = second_distance;
        best_kp_next = best_kp;
        if (candidate && closer_than_best) begin
            best_next    = dist_value;
            second_next  = best_distance;
            best_kp_next = dist_kp;
        end else if (candidate && closer_than_second) begin
            second_next = dist_value;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || landmark_end) begin
            best_distance   <= DISTANCE_NONE;
            second_distance <= DISTANCE_NONE;
            best_kp         <= 9'd0;
        end else begin
            best_distance   <= best_next;
            second_distance <= second_next;
            best_kp         <= best_kp_next;
        end
    end

    // ========================================================================
    // Landmark end
    // ========================================================================

    logic        end_valid;
    logic        end_frame;
    logic [21:0] end_best;
    logic [21:0] end_second;
    logic [8:0]  end_kp;
    logic [7:0]  end_lm_index;
    logic [1:0]  end_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            end_valid <= 1'b0;
        end else begin
            end_valid <= landmark_end | (dist_valid & dist_frame_end);
        end
    end

    always_ff @(posedge clk) begin
        if (dist_valid) begin
            end_frame    <= dist_frame_end;
            end_best     <= best_next;
            end_second   <= second_next;
            end_kp       <= best_kp_next;
            end_lm_index <= dist_lm_index;
            end_slot     <= dist_slot;
        end
    end

    // The ratio test is completed here, so that the result word is written
    // from registers alone.
    logic        result_valid;
    logic        result_frame;
    logic [21:0] result_best;
    logic [21:0] result_second;
    logic [8:0]  result_kp;
    logic [7:0]  result_lm_index;
    logic [1:0]  result_slot;
    logic        result_pass;
    logic        end_none;
    logic        end_single;

    assign end_none   = end_best == DISTANCE_NONE;
    assign end_single = end_second == DISTANCE_NONE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= end_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (end_valid) begin
            result_frame    <= end_frame;
            result_best     <= end_best;
            result_second   <= end_second;
            result_kp       <= end_kp;
            result_lm_index <= end_lm_index;
            result_slot     <= end_slot;
            result_pass     <= ~end_none & (end_single | ({end_best, 8'd0} <= 30'(cfg_ratio) * 30'(end_second)));
        end
    end

    // result write
    logic result_write;

    assign result_write = result_valid & ~result_frame;

    assign lm_result_ce    = result_write;
    assign lm_result_we    = result_write;
    assign lm_result_addr  = result_lm_index;
    assign lm_result_wdata = {9'd0, result_second, result_best, result_kp, result_pass, 1'b1};

    assign slot_release    = result_write;
    assign slot_release_id = result_slot;
    assign match_done      = result_valid & result_frame;

    // ========================================================================
    // Conflict table
    // ========================================================================

    // The read of a candidate's word is issued in its arrival cycle and has
    // priority on the port. Candidates are at least two cycles apart, so a
    // write waits at most one cycle, and the only write that a read can miss
    // is the one still pending in the cycle after it. That write is
    // forwarded in the read data cycle, compared on the word address.
    logic        read_valid;
    logic [8:0]  read_kp;
    logic [7:0]  read_lm_index;
    logic [21:0] read_distance;
    logic        read_forward;
    logic [63:0] read_word;

    logic        merge_valid;
    logic [8:0]  merge_kp;
    logic [7:0]  merge_lm_index;
    logic [21:0] merge_distance;
    logic        merge_old_valid;
    logic [21:0] merge_old_distance;
    logic        merge_pad;
    logic [31:0] merge_other;
    logic [31:0] read_own;

    logic        write_pending;
    logic [7:0]  write_addr;
    logic [63:0] write_word;
    logic        write_now;

    assign write_now = write_pending & ~candidate;

    assign conflict_ce    = candidate | write_pending;
    assign conflict_we    = write_now;
    assign conflict_addr  = candidate ? dist_kp[8:1] : write_addr;
    assign conflict_wdata = write_word;

    // read data cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            merge_valid <= 1'b0;
        end else begin
            read_valid  <= candidate;
            merge_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate) begin
            read_kp       <= dist_kp;
            read_lm_index <= dist_lm_index;
            read_distance <= dist_value;
        end
    end

    assign read_forward = write_pending & (write_addr == read_kp[8:1]);
    assign read_word    = read_forward ? write_word : conflict_rdata;
    assign read_own     = read_kp[0] ? read_word[63:32] : read_word[31:0];

    // The unused top bit of the entry is written back as the load left it.
    always_ff @(posedge clk) begin
        if (read_valid) begin
            merge_kp           <= read_kp;
            merge_lm_index     <= read_lm_index;
            merge_distance     <= read_distance;
            merge_old_valid    <= read_own[30];
            merge_old_distance <= read_own[21:0];
            merge_pad          <= read_own[31];
            merge_other        <= read_kp[0] ? read_word[31:0] : read_word[63:32];
        end
    end

    // merge
    logic [30:0] new_entry;
    logic        replace;
    logic [63:0] merged_word;

    assign new_entry   = {1'b1, merge_lm_index, merge_distance};
    assign replace     = ~merge_old_valid | (merge_distance < merge_old_distance);
    assign merged_word = merge_kp[0] ? {merge_pad, new_entry, merge_other}
                                     : {merge_other, merge_pad, new_entry};

    // A merge never meets a pending write, so the word is loaded on every
    // merge and only the pending flag waits for the compare.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= (merge_valid & replace) | (write_pending & candidate);
        end
    end

    always_ff @(posedge clk) begin
        if (merge_valid) begin
            write_addr <= merge_kp[8:1];
            write_word <= merged_word;
        end
    end

    // ========================================================================
    // Idle
    // ========================================================================

    assign tracker_idle = ~(end_valid | result_valid | read_valid | merge_valid | write_pending)
                        & (best_distance == DISTANCE_NONE);

endmodule
