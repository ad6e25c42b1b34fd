// ============================================================================
// fmu_kp_loader.sv
// Keypoint records into banks, positions and cell index
// ============================================================================

module fmu_kp_loader (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // sequencer
    input  logic [1:0]   phase,
    input  logic         engine_on,
    input  logic         load_start,
    input  logic         aborting,
    input  logic [2:0]   cfg_sx,
    input  logic [2:0]   cfg_sy,

    // keypoint stream
    input  logic [255:0] kp_data,
    input  logic         kp_valid,
    input  logic         kp_last,
    output logic         kp_ready,

    // descriptor banks, one address and row for all four
    output logic [3:0]   desc_ce,
    output logic [3:0]   desc_we,
    output logic [7:0]   desc_addr,
    output logic [255:0] desc_wdata,

    // positions
    output logic         kp_pos_ce,
    output logic         kp_pos_we,
    output logic [7:0]   kp_pos_addr,
    output logic [63:0]  kp_pos_wdata,

    // cell index
    output logic         cell_index_ce,
    output logic         cell_index_we,
    output logic [7:0]   cell_index_addr,
    output logic [33:0]  cell_index_wdata,

    // conflict table clear
    output logic         conflict_ce,
    output logic         conflict_we,
    output logic [7:0]   conflict_addr,
    output logic [63:0]  conflict_wdata,

    // landmark result clear
    output logic         lm_result_ce,
    output logic         lm_result_we,
    output logic [7:0]   lm_result_addr,
    output logic [63:0]  lm_result_wdata,

    // status
    output logic         kp_dropped_inc,
    output logic         load_complete,
    output logic         drained
);

    localparam logic [1:0] PHASE_LOAD  = 2'd0;
    localparam logic [9:0] NUMBER_FULL = 10'd512;

    // one-hot beat of a record
    localparam int         HEADER      = 0;
    localparam int         LOW_HALF    = 1;
    localparam int         HIGH_HALF   = 2;
    localparam int         EXTRA       = 3;

    // input buffer
    logic [256:0] front_beat;
    logic [256:0] back_beat;
    logic         front_valid;
    logic         back_valid;
    logic         front_valid_next;
    logic         back_valid_next;
    logic         take;
    logic         consume;
    logic         front_load;
    logic         back_load;
    logic         front_clock;
    logic         back_clock;

    // record framing at the pins
    logic         pin_first;
    logic         pin_end;
    logic         end_beat_taken;
    logic         end_taken;
    logic         end_taken_next;

    // sequencing
    logic         load_active;
    logic         frame_running;
    logic         discarding;
    logic         proceed;
    logic         stall;

    // front beat fields
    logic [255:0] front_data;
    logic         front_last;
    logic         front_end;
    logic [14:0]  front_x;
    logic [14:0]  front_y;
    logic [10:0]  column;
    logic [10:0]  row;
    logic         in_grid;
    logic [7:0]   front_cell;
    logic         order_ok;

    // record parsing
    logic [3:0]   beat_state;
    logic         in_end_record;
    logic [9:0]   keypoint_number;
    logic [9:0]   current_number;
    logic [14:0]  header_x;
    logic [14:0]  header_y;
    logic [7:0]   header_cell;
    logic         header_keep;
    logic         header_opens;

    logic         header_beat;
    logic         descriptor_beat;
    logic         commit;
    logic         kept;
    logic         end_commit;
    logic         at_end_beat;
    logic         opens_cell;
    logic [9:0]   commit_number;
    logic [30:0]  commit_half;

    // position pairs
    logic [30:0]  pair_half;
    logic         pair_pending;

    // cell ranges
    logic         open_valid;
    logic [7:0]   open_cell;
    logic [8:0]   open_first;
    logic [8:0]   open_last;
    logic         closed_valid;
    logic [7:0]   closed_cell;
    logic [8:0]   closed_first;
    logic [8:0]   closed_last;
    logic         end_done;

    // index writer and clears
    logic [8:0]   writer;
    logic [8:0]   frontier;
    logic         writer_hit;
    logic [9:0]   closed_count;
    logic [8:0]   clear_pointer;
    logic         clear_we;

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    assign load_active   = engine_on && (phase == PHASE_LOAD);
    assign frame_running = load_active && !aborting && !load_start;
    assign discarding    = load_active && aborting;

    // ------------------------------------------------------------------------
    // Record framing at the pins
    // ------------------------------------------------------------------------

    assign take           = kp_valid && kp_ready;
    assign end_beat_taken = take && kp_last && (pin_first ? kp_data[255] : pin_end);
    assign end_taken_next = !load_start && (end_taken || end_beat_taken);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pin_first <= 1'b1;
            pin_end   <= 1'b0;
        end else if (take) begin
            pin_first <= kp_last;
            if (pin_first) begin
                pin_end <= kp_data[255];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            end_taken <= 1'b0;
        end else begin
            end_taken <= end_taken_next;
        end
    end

    // ------------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------------

    // Ready is registered, and the second entry takes the beat that arrives
    // while the first is held.
    assign front_load       = (back_valid && consume) || (take && (!front_valid || consume));
    assign back_load        = take && front_valid && !consume;
    assign front_valid_next = front_valid ? (!consume || back_valid || take) : take;
    assign back_valid_next  = back_valid ? !consume : back_load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            front_valid <= 1'b0;
            back_valid  <= 1'b0;
            kp_ready    <= 1'b0;
        end else begin
            front_valid <= front_valid_next;
            back_valid  <= back_valid_next;
            kp_ready    <= load_active && !end_taken_next && !(front_valid_next && back_valid_next);
        end
    end

    fmu_clock_gate u_front_gate (
        .clk         (clk),
        .enable      (front_load),
        .test_enable (test_enable),
        .gclk        (front_clock)
    );

    fmu_clock_gate u_back_gate (
        .clk         (clk),
        .enable      (back_load),
        .test_enable (test_enable),
        .gclk        (back_clock)
    );

    always_ff @(posedge front_clock) begin
        front_beat <= back_valid ? back_beat : {kp_last, kp_data};
    end

    always_ff @(posedge back_clock) begin
        back_beat <= {kp_last, kp_data};
    end

    assign drained = end_taken && !front_valid && !back_valid;

    // ------------------------------------------------------------------------
    // Front beat decode
    // ------------------------------------------------------------------------

    assign front_data = front_beat[255:0];
    assign front_last = front_beat[256];
    assign front_end  = front_beat[255];
    assign front_x    = front_beat[14:0];
    assign front_y    = front_beat[30:16];

    assign column     = front_x[14:4] >> cfg_sx;
    assign row        = front_y[14:4] >> cfg_sy;
    assign in_grid    = (column[10:4] == 7'd0) && (row[10:4] == 7'd0);
    assign front_cell = {row[3:0], column[3:0]};
    assign order_ok   = !open_valid || (front_cell >= open_cell);

    // ------------------------------------------------------------------------
    // Record parsing
    // ------------------------------------------------------------------------

    assign at_end_beat = front_last && (beat_state[HEADER] ? front_end : in_end_record);

    // A new cell or the end record moves the open range into the closed
    // register, which must first be written to the index.
    assign opens_cell = beat_state[HIGH_HALF] && front_last && header_opens;
    assign stall      = closed_valid && (opens_cell || (at_end_beat && open_valid));

    assign consume = front_valid && (discarding || (frame_running && !stall));
    assign proceed = front_valid && frame_running && !stall;

    assign header_beat     = proceed && beat_state[HEADER] && !front_end;
    assign descriptor_beat = proceed && (beat_state[LOW_HALF] || beat_state[HIGH_HALF])
                             && (current_number < NUMBER_FULL);
    assign end_commit      = proceed && at_end_beat;

    // A keypoint is settled at its third beat, or earlier when its record
    // ends short.
    assign commit = proceed && ((beat_state[HEADER] && front_last && !front_end)
                                || (beat_state[LOW_HALF] && front_last)
                                || beat_state[HIGH_HALF]);

    assign kept          = beat_state[HIGH_HALF] && front_last && header_keep;
    assign commit_number = beat_state[HEADER] ? keypoint_number : current_number;
    assign commit_half   = beat_state[HEADER] ? {1'b0, front_y, front_x}
                                              : {kept, header_y, header_x};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_state    <= 4'b0001;
            in_end_record <= 1'b0;
        end else if (load_start) begin
            beat_state    <= 4'b0001;
            in_end_record <= 1'b0;
        end else if (proceed) begin
            if (front_last) begin
                beat_state    <= 4'b0001;
                in_end_record <= 1'b0;
            end else if (beat_state[HEADER]) begin
                beat_state    <= front_end ? 4'b1000 : 4'b0010;
                in_end_record <= front_end;
            end else if (!beat_state[EXTRA]) begin
                beat_state <= {beat_state[2:0], 1'b0};
            end
        end
    end

    // numbering by arrival, held at 512 once no storage is left
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            keypoint_number <= 10'd0;
        end else if (load_start) begin
            keypoint_number <= 10'd0;
        end else if (header_beat && (keypoint_number != NUMBER_FULL)) begin
            keypoint_number <= keypoint_number + 10'd1;
        end
    end

    // The header registers are unused while a header is awaited. They load
    // in every such cycle and hold the header that was taken last.
    always_ff @(posedge clk) begin
        if (beat_state[HEADER]) begin
            current_number <= keypoint_number;
            header_x       <= front_x;
            header_y       <= front_y;
            header_cell    <= front_cell;
            header_keep    <= in_grid && order_ok && (keypoint_number != NUMBER_FULL);
            header_opens   <= in_grid && open_valid && (front_cell > open_cell)
                              && (keypoint_number != NUMBER_FULL);
        end
    end

    assign kp_dropped_inc = commit && !kept;

    // ------------------------------------------------------------------------
    // Descriptor rows
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign desc_we[bank] = descriptor_beat && (current_number[1:0] == 2'(bank));
    end

    assign desc_ce    = desc_we;
    assign desc_addr  = {current_number[8:2], beat_state[HIGH_HALF]};
    assign desc_wdata = front_data;

    // ------------------------------------------------------------------------
    // Position words
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_pending <= 1'b0;
        end else if (load_start) begin
            pair_pending <= 1'b0;
        end else if (commit && (commit_number < NUMBER_FULL)) begin
            pair_pending <= !commit_number[0];
        end else if (end_commit) begin
            pair_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (commit && !commit_number[0]) begin
            pair_half <= commit_half;
        end
    end

    // The last even keypoint of a frame is written alone at the end record.
    assign kp_pos_we    = (commit && (commit_number < NUMBER_FULL) && commit_number[0])
                          || (end_commit && pair_pending);
    assign kp_pos_ce    = kp_pos_we;
    assign kp_pos_addr  = end_commit ? keypoint_number[8:1] : commit_number[8:1];
    assign kp_pos_wdata = end_commit ? {33'd0, pair_half}
                                     : {1'b0, commit_half, 1'b0, pair_half};

    // ------------------------------------------------------------------------
    // Cell ranges
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_valid <= 1'b0;
        end else if (load_start) begin
            open_valid <= 1'b0;
        end else if (commit && kept) begin
            open_valid <= 1'b1;
        end else if (end_commit) begin
            open_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (commit && kept) begin
            if (open_valid && !header_opens) begin
                open_last <= current_number[8:0];
            end else begin
                open_cell  <= header_cell;
                open_first <= current_number[8:0];
                open_last  <= current_number[8:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            closed_valid <= 1'b0;
        end else if (load_start) begin
            closed_valid <= 1'b0;
        end else if ((commit && kept && header_opens) || (end_commit && open_valid)) begin
            closed_valid <= 1'b1;
        end else if (cell_index_we && writer_hit) begin
            closed_valid <= 1'b0;
        end
    end

    // While empty, the closed register follows the open range and holds the
    // right range in the cycle in which it becomes valid.
    always_ff @(posedge clk) begin
        if (!closed_valid) begin
            closed_cell  <= open_cell;
            closed_first <= open_first;
            closed_last  <= open_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            end_done <= 1'b0;
        end else if (load_start) begin
            end_done <= 1'b0;
        end else if (end_commit) begin
            end_done <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Cell index writer
    // ------------------------------------------------------------------------

    // Every cell below the open one is final. Entries are written in cell
    // order as the frontier moves, and up to 256 after the end record.
    always_comb begin
        if (open_valid) begin
            frontier = {1'b0, open_cell};
        end else if (end_done) begin
            frontier = 9'd256;
        end else begin
            frontier = 9'd0;
        end
    end

    assign writer_hit   = closed_valid && (closed_cell == writer[7:0]);
    assign closed_count = {1'b0, closed_last} - {1'b0, closed_first} + 10'd1;

    assign cell_index_we    = frame_running && (writer < frontier);
    assign cell_index_ce    = cell_index_we;
    assign cell_index_addr  = writer[7:0];
    assign cell_index_wdata = writer_hit ? {15'd0, closed_count, closed_first} : 34'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writer <= 9'd0;
        end else if (load_start) begin
            writer <= 9'd0;
        end else if (cell_index_we) begin
            writer <= writer + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Table clears
    // ------------------------------------------------------------------------

    assign clear_we = frame_running && !clear_pointer[8];

    assign conflict_ce     = clear_we;
    assign conflict_we     = clear_we;
    assign conflict_addr   = clear_pointer[7:0];
    assign conflict_wdata  = 64'd0;
    assign lm_result_ce    = clear_we;
    assign lm_result_we    = clear_we;
    assign lm_result_addr  = clear_pointer[7:0];
    assign lm_result_wdata = 64'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_pointer <= 9'd0;
        end else if (load_start) begin
            clear_pointer <= 9'd0;
        end else if (clear_we) begin
            clear_pointer <= clear_pointer + 9'd1;
        end
    end

    assign load_complete = end_done && writer[8] && clear_pointer[8];

endmodule
