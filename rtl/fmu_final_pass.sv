// ============================================================================
// fmu_final_pass.sv
// Mutual-nearest check and result records
// ============================================================================

module fmu_final_pass (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        final_start,
    input  logic [8:0]  lm_total,
    output logic        final_done,
    output logic        match_inc,

    // landmark results
    output logic        lm_result_ce,
    output logic [7:0]  lm_result_addr,
    input  logic [63:0] lm_result_rdata,

    // conflict table
    output logic        conflict_ce,
    output logic [7:0]  conflict_addr,
    input  logic [63:0] conflict_rdata,

    // result stream
    output logic [63:0] res_data,
    output logic        res_valid,
    input  logic        res_ready
);

    // The output register and the queue behind it hold CAPACITY records. A
    // landmark read reserves one place, so read data always has room even
    // while res_ready stays low.
    localparam int QUEUE_DEPTH = 4;
    localparam int CAPACITY    = QUEUE_DEPTH + 1;

    typedef struct packed {
        logic        last;
        logic [7:0]  landmark;
        logic [8:0]  keypoint;
        logic [21:0] distance;
    } record_t;

    logic       running;
    logic [8:0] next_landmark;
    logic [2:0] reserved;
    logic       room;
    logic       issue;
    logic       in_flight;
    logic       terminate;
    logic       push;
    record_t    push_record;
    logic       release_place;
    logic       pop;

    assign room = reserved < 3'(CAPACITY);

    // ========================================================================
    // Landmark reads
    // ========================================================================

    assign issue = running & (next_landmark != lm_total) & room;

    assign lm_result_ce   = issue;
    assign lm_result_addr = next_landmark[7:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (final_start) begin
            running <= 1'b1;
        end else if (terminate) begin
            running <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (final_start) begin
            next_landmark <= 9'd0;
        end else if (issue) begin
            next_landmark <= next_landmark + 9'd1;
        end
    end

    // landmark read data cycle
    logic       lookup_valid;
    logic [7:0] lookup_landmark;
    logic       candidate_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid    <= 1'b0;
            candidate_valid <= 1'b0;
        end else begin
            lookup_valid    <= issue;
            candidate_valid <= lookup_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            lookup_landmark <= next_landmark[7:0];
        end
    end

    // registered landmark result
    logic [7:0]  candidate_landmark;
    logic        candidate_pass;
    logic [8:0]  candidate_keypoint;
    logic [21:0] candidate_distance;

    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            candidate_landmark <= lookup_landmark;
            candidate_pass     <= lm_result_rdata[1];
            candidate_keypoint <= lm_result_rdata[10:2];
            candidate_distance <= lm_result_rdata[32:11];
        end
    end

    // ========================================================================
    // Conflict reads
    // ========================================================================

    logic        check_valid;
    logic        check_pass;
    logic [7:0]  check_landmark;
    logic [8:0]  check_keypoint;
    logic [21:0] check_distance;
    logic        entry_valid;
    logic [7:0]  entry_landmark;
    logic        mutual;

    assign conflict_ce   = candidate_valid & candidate_pass;
    assign conflict_addr = candidate_keypoint[8:1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= candidate_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_valid) begin
            check_pass     <= candidate_pass;
            check_landmark <= candidate_landmark;
            check_keypoint <= candidate_keypoint;
            check_distance <= candidate_distance;
        end
    end

    assign entry_valid    = check_keypoint[0] ? conflict_rdata[62] : conflict_rdata[30];
    assign entry_landmark = check_keypoint[0] ? conflict_rdata[61:54] : conflict_rdata[29:22];
    assign mutual         = check_pass & entry_valid & (entry_landmark == check_landmark);

    // ========================================================================
    // Records
    // ========================================================================

    logic [8:0] pair_count;

    assign in_flight     = lookup_valid | candidate_valid | check_valid;
    assign terminate     = running & (next_landmark == lm_total) & ~in_flight & room;
    assign release_place = check_valid & ~mutual;

    always_comb begin
        push        = 1'b0;
        push_record = '{last:     1'b1,
                        landmark: 8'd0,
                        keypoint: pair_count,
                        distance: 22'd0};
        if (check_valid && mutual) begin
            push        = 1'b1;
            push_record = '{last:     1'b0,
                            landmark: check_landmark,
                            keypoint: check_keypoint,
                            distance: check_distance};
        end else if (terminate) begin
            push = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (final_start) begin
            pair_count <= 9'd0;
        end else if (check_valid && mutual) begin
            pair_count <= pair_count + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserved <= 3'd0;
        end else begin
            reserved <= reserved + 3'(issue) + 3'(terminate) - 3'(release_place) - 3'(pop);
        end
    end

    // ========================================================================
    // Output register and queue
    // ========================================================================

    record_t    queue [QUEUE_DEPTH];
    logic [1:0] queue_read;
    logic [1:0] queue_write;
    logic [2:0] queue_count;
    logic       queue_empty;
    logic       head_free;
    logic       head_load;
    logic       queue_push;
    logic       queue_pop;
    record_t    head;

    assign pop         = res_valid & res_ready;
    assign queue_empty = queue_count == 3'd0;
    assign head_free   = ~res_valid | res_ready;
    assign head_load   = head_free & (~queue_empty | push);
    assign queue_pop   = head_free & ~queue_empty;
    assign queue_push  = push & ~(head_free & queue_empty);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_valid   <= 1'b0;
            queue_read  <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (head_free) begin
                res_valid <= ~queue_empty | push;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue[queue_write] <= push_record;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head <= queue_empty ? push_record : queue[queue_read];
        end
    end

    assign res_data = {head.last, ~head.last, 6'd0,
                       head.landmark, 7'd0,
                       head.keypoint, 10'd0,
                       head.distance};

    assign final_done = pop & head.last;
    assign match_inc  = pop & ~head.last;

endmodule
