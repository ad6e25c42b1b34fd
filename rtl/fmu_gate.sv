// ============================================================================
// fmu_gate.sv
// Gate cells, position reads, Mahalanobis test, survivors
// ============================================================================

module fmu_gate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  cfg_sx,
    input  logic [2:0]  cfg_sy,
    input  logic [15:0] cfg_gate_thr,

    // landmarks from the intake
    input  logic        lm_valid,
    output logic        lm_ready,
    input  logic [1:0]  lm_slot,
    input  logic [7:0]  lm_index,
    input  logic        lm_frame_end,
    input  logic [16:0] lm_u,
    input  logic [16:0] lm_v,
    input  logic [10:0] lm_hw_x,
    input  logic [10:0] lm_hw_y,
    input  logic [15:0] lm_a,
    input  logic [15:0] lm_b,
    input  logic [15:0] lm_c,

    // cell index
    output logic        cell_index_ce,
    output logic [7:0]  cell_index_addr,
    input  logic [33:0] cell_index_rdata,

    // keypoint positions
    output logic        kp_pos_ce,
    output logic [7:0]  kp_pos_addr,
    input  logic [63:0] kp_pos_rdata,

    // survivors to the fetcher
    output logic        sv_valid,
    input  logic        sv_ready,
    output logic [8:0]  sv_kp,
    output logic        sv_has_kp,
    output logic [1:0]  sv_slot,
    output logic [7:0]  sv_lm_index,
    output logic        sv_lm_end,
    output logic        sv_frame_end,

    output logic        gate_idle
);

    // Items carry a kind through every stage: cells, a row range or a
    // position word (DATA), the end of a landmark (END), or the frame-end
    // token (FRAME).
    localparam logic [1:0] ITEM_DATA  = 2'd0;
    localparam logic [1:0] ITEM_END   = 2'd1;
    localparam logic [1:0] ITEM_FRAME = 2'd2;

    localparam int RANGE_DEPTH    = 4;
    localparam int SURVIVOR_DEPTH = 16;

    // ========================================================================
    // Landmark parameters
    // ========================================================================

    // Held per slot. The intake reuses a slot only after the tracker has
    // released it, so an entry stays valid until the landmark's last item
    // has left this unit.
    logic [16:0] landmark_u     [3];
    logic [16:0] landmark_v     [3];
    logic [15:0] landmark_a     [3];
    logic [15:0] landmark_b     [3];
    logic [15:0] landmark_c     [3];
    logic [7:0]  landmark_index [3];
    logic        accept;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 3; s++) begin
            if (accept && !lm_frame_end && lm_slot == 2'(s)) begin
                landmark_u[s]     <= lm_u;
                landmark_v[s]     <= lm_v;
                landmark_a[s]     <= lm_a;
                landmark_b[s]     <= lm_b;
                landmark_c[s]     <= lm_c;
                landmark_index[s] <= lm_index;
            end
        end
    end

    // ========================================================================
    // Gate box
    // ========================================================================

    // box edges in pixels
    logic               edge_valid;
    logic [1:0]         edge_kind;
    logic [1:0]         edge_slot;
    logic signed [17:0] column_low_sum;
    logic signed [17:0] column_high_sum;
    logic signed [17:0] row_low_sum;
    logic signed [17:0] row_high_sum;
    logic               edge_take;

    assign lm_ready = ~edge_valid | edge_take;
    assign accept   = lm_valid & lm_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_valid <= 1'b0;
        end else if (lm_ready) begin
            edge_valid <= lm_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            edge_kind       <= lm_frame_end ? ITEM_FRAME : ITEM_DATA;
            edge_slot       <= lm_slot;
            column_low_sum  <= $signed({lm_u[16], lm_u}) - $signed({7'd0, lm_hw_x});
            column_high_sum <= $signed({lm_u[16], lm_u}) + $signed({7'd0, lm_hw_x});
            row_low_sum     <= $signed({lm_v[16], lm_v}) - $signed({7'd0, lm_hw_y});
            row_high_sum    <= $signed({lm_v[16], lm_v}) + $signed({7'd0, lm_hw_y});
        end
    end

    // box edges in cells, clipped to the grid
    logic signed [17:0] column_low_cell;
    logic signed [17:0] column_high_cell;
    logic signed [17:0] row_low_cell;
    logic signed [17:0] row_high_cell;
    logic               column_low_over;
    logic               column_high_under;
    logic               row_low_over;
    logic               row_high_under;
    logic [3:0]         column_low_clipped;
    logic [3:0]         column_high_clipped;
    logic [3:0]         row_low_clipped;
    logic [3:0]         row_high_clipped;
    logic               box_outside;

    assign column_low_cell  = column_low_sum >>> (4 + cfg_sx);
    assign column_high_cell = column_high_sum >>> (4 + cfg_sx);
    assign row_low_cell     = row_low_sum >>> (4 + cfg_sy);
    assign row_high_cell    = row_high_sum >>> (4 + cfg_sy);

    assign column_low_over   = column_low_cell > 18'sd15;
    assign column_high_under = column_high_cell < 18'sd0;
    assign row_low_over      = row_low_cell > 18'sd15;
    assign row_high_under    = row_high_cell < 18'sd0;

    assign column_low_clipped  = (column_low_cell < 18'sd0) ? 4'd0 : column_low_cell[3:0];
    assign column_high_clipped = (column_high_cell > 18'sd15) ? 4'd15 : column_high_cell[3:0];
    assign row_low_clipped     = (row_low_cell < 18'sd0) ? 4'd0 : row_low_cell[3:0];
    assign row_high_clipped    = (row_high_cell > 18'sd15) ? 4'd15 : row_high_cell[3:0];

    assign box_outside = column_low_over | column_high_under | row_low_over | row_high_under;

    logic       box_valid;
    logic [1:0] box_kind;
    logic [1:0] box_slot;
    logic [3:0] box_column_low;
    logic [3:0] box_column_high;
    logic [3:0] box_row_low;
    logic [3:0] box_row_high;
    logic       box_take;

    assign edge_take = edge_valid & (~box_valid | box_take);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            box_valid <= 1'b0;
        end else if (~box_valid | box_take) begin
            box_valid <= edge_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (edge_take) begin
            box_kind        <= (edge_kind == ITEM_DATA && box_outside) ? ITEM_END : edge_kind;
            box_slot        <= edge_slot;
            box_column_low  <= column_low_clipped;
            box_column_high <= column_high_clipped;
            box_row_low     <= row_low_clipped;
            box_row_high    <= row_high_clipped;
        end
    end

    // ========================================================================
    // Cell walk
    // ========================================================================

    // One cell-index read a cycle, in row order. A row's last cell, the end
    // of a landmark and the frame token each reserve a place in the range
    // queue before they are issued.
    logic       walker_valid;
    logic [1:0] walker_kind;
    logic [1:0] walker_slot;
    logic [3:0] walker_row;
    logic [3:0] walker_column;
    logic [3:0] walker_column_low;
    logic [3:0] walker_column_high;
    logic [3:0] walker_row_high;
    logic       walker_row_start;
    logic       walker_row_end;
    logic       walker_last;
    logic       walker_needs_place;
    logic       walker_issue;
    logic       walker_done;
    logic       range_room;

    assign walker_row_start   = walker_column == walker_column_low;
    assign walker_row_end     = walker_column == walker_column_high;
    assign walker_last        = walker_row_end & (walker_row == walker_row_high);
    assign walker_needs_place = (walker_kind != ITEM_DATA) | walker_row_end;
    assign walker_issue       = walker_valid & (~walker_needs_place | range_room);
    assign walker_done        = walker_issue & ((walker_kind != ITEM_DATA) | walker_last);
    assign box_take           = box_valid & (~walker_valid | walker_done);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walker_valid <= 1'b0;
        end else if (~walker_valid | walker_done) begin
            walker_valid <= box_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (box_take) begin
            walker_kind        <= box_kind;
            walker_slot        <= box_slot;
            walker_row         <= box_row_low;
            walker_column      <= box_column_low;
            walker_column_low  <= box_column_low;
            walker_column_high <= box_column_high;
            walker_row_high    <= box_row_high;
        end else if (walker_issue && walker_row_end) begin
            walker_row    <= walker_row + 4'd1;
            walker_column <= walker_column_low;
        end else if (walker_issue) begin
            walker_column <= walker_column + 4'd1;
        end
    end

    assign cell_index_ce   = walker_issue & (walker_kind == ITEM_DATA);
    assign cell_index_addr = {walker_row, walker_column};

    // ========================================================================
    // Row ranges
    // ========================================================================

    // The kept keypoints of the cells of one box row are numbered
    // contiguously, because the load keeps them in cell order. A row is
    // therefore one range, from the first keypoint of its first occupied
    // cell to the last keypoint of its last one.
    typedef struct packed {
        logic [1:0] kind;
        logic [1:0] slot;
        logic       row_start;
        logic       row_end;
        logic       landmark_last;
    } walk_tag_t;

    typedef struct packed {
        logic [1:0] kind;
        logic [1:0] slot;
        logic       landmark_last;
        logic [8:0] first;
        logic [8:0] last;
    } range_t;

    logic       index_read_valid;
    walk_tag_t  index_read_tag;
    logic       index_data_valid;
    walk_tag_t  index_data_tag;
    logic [8:0] cell_first;
    logic [9:0] cell_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            index_read_valid <= 1'b0;
            index_data_valid <= 1'b0;
        end else begin
            index_read_valid <= walker_issue;
            index_data_valid <= index_read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (walker_issue) begin
            index_read_tag <= '{kind:          walker_kind,
                                slot:          walker_slot,
                                row_start:     walker_row_start,
                                row_end:       walker_row_end,
                                landmark_last: walker_last};
        end
        if (index_read_valid) begin
            index_data_tag <= index_read_tag;
            cell_first     <= cell_index_rdata[8:0];
            cell_count     <= cell_index_rdata[18:9];
        end
    end

    // merge the cells of a row
    logic       cell_occupied;
    logic [8:0] cell_last;
    logic       run_occupied;
    logic [8:0] run_first;
    logic [8:0] run_last;
    logic       run_continues;
    logic       merged_occupied;
    logic [8:0] merged_first;
    logic [8:0] merged_last;
    logic       cell_item;

    // Count 512 wraps to 0 in the nine low bits, which still gives last = 511
    // for first = 0.
    assign cell_occupied   = cell_count != 10'd0;
    assign cell_last       = cell_first + cell_count[8:0] - 9'd1;
    assign run_continues   = ~index_data_tag.row_start & run_occupied;
    assign merged_occupied = run_continues | cell_occupied;
    assign merged_first    = run_continues ? run_first : cell_first;
    assign merged_last     = cell_occupied ? cell_last : run_last;
    assign cell_item       = index_data_valid & (index_data_tag.kind == ITEM_DATA);

    always_ff @(posedge clk) begin
        if (cell_item) begin
            run_occupied <= merged_occupied;
            run_first    <= merged_first;
            run_last     <= merged_last;
        end
    end

    logic   range_push;
    logic   range_release;
    range_t range_entry;

    always_comb begin
        range_push    = 1'b0;
        range_release = 1'b0;
        range_entry   = '{kind:          ITEM_END,
                          slot:          index_data_tag.slot,
                          landmark_last: 1'b1,
                          first:         merged_first,
                          last:          merged_last};
        if (index_data_valid) begin
            if (index_data_tag.kind != ITEM_DATA) begin
                range_push       = 1'b1;
                range_entry.kind = index_data_tag.kind;
            end else if (index_data_tag.row_end && merged_occupied) begin
                range_push                = 1'b1;
                range_entry.kind          = ITEM_DATA;
                range_entry.landmark_last = index_data_tag.landmark_last;
            end else if (index_data_tag.row_end && index_data_tag.landmark_last) begin
                range_push = 1'b1;
            end else if (index_data_tag.row_end) begin
                range_release = 1'b1;
            end
        end
    end

    // range queue
    range_t     range_queue [RANGE_DEPTH];
    logic [1:0] range_read;
    logic [1:0] range_write;
    logic [2:0] range_count;
    logic [2:0] range_reserved;
    logic       range_pop;
    range_t     range_head;

    assign range_room = range_reserved < 3'(RANGE_DEPTH);
    assign range_head = range_queue[range_read];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            range_read     <= 2'd0;
            range_write    <= 2'd0;
            range_count    <= 3'd0;
            range_reserved <= 3'd0;
        end else begin
            if (range_pop) begin
                range_read <= range_read + 2'd1;
            end
            if (range_push) begin
                range_write <= range_write + 2'd1;
            end
            range_count    <= range_count + 3'(range_push) - 3'(range_pop);
            range_reserved <= range_reserved + 3'(walker_issue & walker_needs_place)
                                             - 3'(range_release) - 3'(range_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (range_push) begin
            range_queue[range_write] <= range_entry;
        end
    end

    // ========================================================================
    // Position reads
    // ========================================================================

    // One word of two keypoints a cycle. Every item sent down the test
    // pipeline reserves a survivor place first, so the pipeline never stalls.
    logic       cursor_valid;
    logic [1:0] cursor_kind;
    logic [1:0] cursor_slot;
    logic [7:0] cursor_word;
    logic [7:0] cursor_last_word;
    logic       cursor_at_first;
    logic       cursor_low_skip;
    logic       cursor_high_skip;
    logic       cursor_landmark_last;
    logic       cursor_at_last;
    logic       cursor_issue;
    logic       cursor_to_end;
    logic       cursor_finish;
    logic       survivor_room;

    assign cursor_at_last = cursor_word == cursor_last_word;
    assign cursor_issue   = cursor_valid & survivor_room;
    assign cursor_to_end  = cursor_issue & (cursor_kind == ITEM_DATA) & cursor_at_last & cursor_landmark_last;
    assign cursor_finish  = cursor_issue & ((cursor_kind != ITEM_DATA) | (cursor_at_last & ~cursor_landmark_last));
    assign range_pop      = (~cursor_valid | cursor_finish) & (range_count != 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cursor_valid <= 1'b0;
        end else if (~cursor_valid | cursor_finish) begin
            cursor_valid <= range_count != 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (range_pop) begin
            cursor_kind          <= range_head.kind;
            cursor_slot          <= range_head.slot;
            cursor_word          <= range_head.first[8:1];
            cursor_last_word     <= range_head.last[8:1];
            cursor_at_first      <= 1'b1;
            cursor_low_skip      <= range_head.first[0];
            cursor_high_skip     <= ~range_head.last[0];
            cursor_landmark_last <= range_head.landmark_last;
        end else if (cursor_to_end) begin
            cursor_kind <= ITEM_END;
        end else if (cursor_issue) begin
            cursor_word     <= cursor_word + 8'd1;
            cursor_at_first <= 1'b0;
        end
    end

    assign kp_pos_ce   = cursor_issue & (cursor_kind == ITEM_DATA);
    assign kp_pos_addr = cursor_word;

    // ========================================================================
    // Test pipeline
    // ========================================================================

    typedef struct packed {
        logic [1:0] kind;
        logic [1:0] slot;
        logic [7:0] word;
        logic       low_live;
        logic       high_live;
    } test_tag_t;

    // word read
    logic       read_valid;
    test_tag_t  read_tag;
    logic [1:0] read_entry;

    // Slot 3 never occurs. It reads entry 2 of the landmark tables, so that
    // no read passes their end.
    assign read_entry = read_tag.slot[1] ? 2'd2 : {1'b0, read_tag.slot[0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= cursor_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (cursor_issue) begin
            read_tag <= '{kind:      cursor_kind,
                          slot:      cursor_slot,
                          word:      cursor_word,
                          low_live:  ~(cursor_at_first & cursor_low_skip),
                          high_live: ~(cursor_at_last & cursor_high_skip)};
        end
    end

    // registered position word and landmark centre
    logic        position_valid;
    test_tag_t   position_tag;
    logic [14:0] low_x;
    logic [14:0] low_y;
    logic [14:0] high_x;
    logic [14:0] high_y;
    logic [16:0] position_u;
    logic [16:0] position_v;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            position_valid <= 1'b0;
        end else begin
            position_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            position_tag <= '{kind:      read_tag.kind,
                              slot:      read_tag.slot,
                              word:      read_tag.word,
                              low_live:  read_tag.low_live & kp_pos_rdata[30],
                              high_live: read_tag.high_live & kp_pos_rdata[62]};
            low_x        <= kp_pos_rdata[14:0];
            low_y        <= kp_pos_rdata[29:15];
            high_x       <= kp_pos_rdata[46:32];
            high_y       <= kp_pos_rdata[61:47];
            position_u   <= landmark_u[read_entry];
            position_v   <= landmark_v[read_entry];
        end
    end

    // tags along the five test stages
    logic      test_valid [1:5];
    test_tag_t test_tag   [1:5];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 1; k <= 5; k++) begin
                test_valid[k] <= 1'b0;
            end
        end else begin
            test_valid[1] <= position_valid;
            for (int k = 2; k <= 5; k++) begin
                test_valid[k] <= test_valid[k-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (position_valid) begin
            test_tag[1] <= position_tag;
        end
        for (int k = 2; k <= 5; k++) begin
            if (test_valid[k-1]) begin
                test_tag[k] <= test_tag[k-1];
            end
        end
    end

    // information terms beside the second stage
    logic [1:0]  test_entry;
    logic [15:0] test_a;
    logic [15:0] test_b;
    logic [15:0] test_c;

    assign test_entry = test_tag[1].slot[1] ? 2'd2 : {1'b0, test_tag[1].slot[0]};

    always_ff @(posedge clk) begin
        if (test_valid[1]) begin
            test_a <= landmark_a[test_entry];
            test_b <= landmark_b[test_entry];
            test_c <= landmark_c[test_entry];
        end
    end

    // Mahalanobis tests of both keypoints of the word
    logic low_pass;
    logic high_pass;

    fmu_mahalanobis u_low_test (
        .clk       (clk),
        .x         (low_x),
        .y         (low_y),
        .u         (position_u),
        .v         (position_v),
        .a         (test_a),
        .b         (test_b),
        .c         (test_c),
        .threshold (cfg_gate_thr),
        .pass      (low_pass)
    );

    fmu_mahalanobis u_high_test (
        .clk       (clk),
        .x         (high_x),
        .y         (high_y),
        .u         (position_u),
        .v         (position_v),
        .a         (test_a),
        .b         (test_b),
        .c         (test_c),
        .threshold (cfg_gate_thr),
        .pass      (high_pass)
    );

    // ========================================================================
    // Survivors
    // ========================================================================

    // The newest survivor word of a landmark is held back until the next one
    // or the landmark's end arrives, so that the end flag can go on the last
    // survivor.
    typedef struct packed {
        logic [7:0] word;
        logic [1:0] mask;
        logic [1:0] slot;
        logic       landmark_end;
        logic       frame_end;
    } survivor_t;

    test_tag_t  exit_tag;
    logic       exit_data;
    logic       exit_end;
    logic       exit_frame;
    logic [1:0] exit_mask;
    logic       exit_survives;

    assign exit_tag      = test_tag[5];
    assign exit_data     = test_valid[5] & (exit_tag.kind == ITEM_DATA);
    assign exit_end      = test_valid[5] & (exit_tag.kind == ITEM_END);
    assign exit_frame    = test_valid[5] & (exit_tag.kind == ITEM_FRAME);
    assign exit_mask     = {exit_tag.high_live & high_pass, exit_tag.low_live & low_pass};
    assign exit_survives = exit_data & (exit_mask != 2'b00);

    logic       held_valid;
    logic [7:0] held_word;
    logic [1:0] held_mask;
    logic [1:0] held_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (exit_survives) begin
            held_valid <= 1'b1;
        end else if (exit_end) begin
            held_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (exit_survives) begin
            held_word <= exit_tag.word;
            held_mask <= exit_mask;
            held_slot <= exit_tag.slot;
        end
    end

    logic      survivor_push;
    survivor_t survivor_entry;
    logic      survivor_release;

    assign survivor_push    = (exit_survives & held_valid) | exit_end | exit_frame;
    assign survivor_release = (exit_data & (exit_mask == 2'b00)) | (exit_end & held_valid);

    always_comb begin
        survivor_entry = '{word:         held_word,
                           mask:         held_mask,
                           slot:         held_slot,
                           landmark_end: exit_end,
                           frame_end:    exit_frame};
        if (exit_end && !held_valid) begin
            survivor_entry.mask = 2'b00;
            survivor_entry.slot = exit_tag.slot;
        end
        if (exit_frame) begin
            survivor_entry.mask = 2'b00;
        end
    end

    // survivor queue
    survivor_t  survivor_queue [SURVIVOR_DEPTH];
    logic [3:0] survivor_read;
    logic [3:0] survivor_write;
    logic [4:0] survivor_count;
    logic [4:0] survivor_reserved;
    logic       survivor_pop;

    assign survivor_room = survivor_reserved < 5'(SURVIVOR_DEPTH);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            survivor_read     <= 4'd0;
            survivor_write    <= 4'd0;
            survivor_count    <= 5'd0;
            survivor_reserved <= 5'd0;
        end else begin
            if (survivor_pop) begin
                survivor_read <= survivor_read + 4'd1;
            end
            if (survivor_push) begin
                survivor_write <= survivor_write + 4'd1;
            end
            survivor_count    <= survivor_count + 5'(survivor_push) - 5'(survivor_pop);
            survivor_reserved <= survivor_reserved + 5'(cursor_issue)
                                                   - 5'(survivor_release) - 5'(survivor_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (survivor_push) begin
            survivor_queue[survivor_write] <= survivor_entry;
        end
    end

    // ========================================================================
    // Survivor stream
    // ========================================================================

    // A word with two survivors is sent as two items, low keypoint first.
    survivor_t  survivor_head;
    logic [1:0] head_entry;
    logic       head_two;
    logic       low_sent;
    logic       head_first_of_two;
    logic       handshake;

    assign survivor_head     = survivor_queue[survivor_read];
    assign head_entry        = survivor_head.slot[1] ? 2'd2 : {1'b0, survivor_head.slot[0]};
    assign head_two          = survivor_head.mask == 2'b11;
    assign head_first_of_two = head_two & ~low_sent;
    assign handshake         = sv_valid & sv_ready;
    assign survivor_pop      = handshake & ~head_first_of_two;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_sent <= 1'b0;
        end else if (handshake) begin
            low_sent <= head_first_of_two;
        end
    end

    assign sv_valid     = survivor_count != 5'd0;
    assign sv_kp        = {survivor_head.word, survivor_head.mask[1] & (~survivor_head.mask[0] | low_sent)};
    assign sv_has_kp    = survivor_head.mask != 2'b00;
    assign sv_slot      = survivor_head.slot;
    assign sv_lm_index  = landmark_index[head_entry];
    assign sv_lm_end    = survivor_head.landmark_end & ~head_first_of_two;
    assign sv_frame_end = survivor_head.frame_end;

    // ========================================================================
    // Idle
    // ========================================================================

    assign gate_idle = ~(edge_valid | box_valid | walker_valid
                        | index_read_valid | index_data_valid | (range_count != 3'd0)
                        | cursor_valid | read_valid | position_valid
                        | test_valid[1] | test_valid[2] | test_valid[3] | test_valid[4] | test_valid[5]
                        | held_valid | (survivor_count != 5'd0));

endmodule
