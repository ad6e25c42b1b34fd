// ============================================================================
// fmu_lm_intake.sv
// Landmark slots, record checks and query loads
// ============================================================================

module fmu_lm_intake (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // sequencer
    input  logic [1:0]   phase,
    input  logic         engine_on,
    input  logic         load_start,
    input  logic         aborting,

    // own beats from the chain
    input  logic         own_valid,
    output logic         own_ready,
    input  logic [127:0] own_data,
    input  logic         own_last,

    // landmark handoff to the gate
    output logic         lm_valid,
    input  logic         lm_ready,
    output logic [1:0]   lm_slot,
    output logic [7:0]   lm_index,
    output logic         lm_frame_end,
    output logic [16:0]  lm_u,
    output logic [16:0]  lm_v,
    output logic [10:0]  lm_hw_x,
    output logic [10:0]  lm_hw_y,
    output logic [15:0]  lm_a,
    output logic [15:0]  lm_b,
    output logic [15:0]  lm_c,

    // query load into the distance array
    output logic         q_we,
    output logic [1:0]   q_slot,
    output logic [1:0]   q_beat,
    output logic [127:0] q_data,

    // slot release from the tracker
    input  logic         slot_release,
    input  logic [1:0]   slot_release_id,

    // counters and status
    output logic         lm_count_inc,
    output logic         lm_dropped_inc,
    output logic [8:0]   lm_total,
    output logic         intake_idle,
    output logic         end_seen
);

    localparam int         SLOTS        = 3;

    localparam logic [1:0] PHASE_LOAD   = 2'd0;
    localparam logic [1:0] PHASE_MATCH  = 2'd1;

    localparam logic [1:0] SLOT_FREE    = 2'd0;
    localparam logic [1:0] SLOT_FILLING = 2'd1;
    localparam logic [1:0] SLOT_READY   = 2'd2;
    localparam logic [1:0] SLOT_BUSY    = 2'd3;

    localparam logic [1:0] MODE_SLOT    = 2'd0;
    localparam logic [1:0] MODE_DISCARD = 2'd1;
    localparam logic [1:0] MODE_END     = 2'd2;
    localparam logic [1:0] MODE_ABORTED = 2'd3;

    localparam logic [2:0] BEAT_LAST    = 3'd4;
    localparam logic [2:0] BEAT_EXTRA   = 3'd5;

    logic [1:0]   slot_state  [SLOTS];
    logic [103:0] slot_header [SLOTS];
    logic [7:0]   slot_index  [SLOTS];

    logic [2:0]   fill_select;
    logic [2:0]   offer_select;
    logic [1:0]   fill_slot;
    logic [1:0]   offer_slot;
    logic [2:0]   beat_count;
    logic [1:0]   record_mode;
    logic [8:0]   next_index;
    logic         frame_end_seen;
    logic         token_sent;
    logic         q_complete;

    logic         take;
    logic         first_beat;
    logic         end_flag;
    logic         index_full;
    logic         accept_new;
    logic         abort_discard;
    logic         fill_free;
    logic         offer_ready;
    logic         start_slot;
    logic         slot_record;
    logic         descriptor_write;
    logic         record_end;
    logic         record_is_end;
    logic         record_counted;
    logic         complete;
    logic         malformed_slot_end;
    logic         pending;
    logic         offer_landmark;
    logic         offer_token;
    logic         handoff;

    logic [103:0] offer_header;
    logic         query_clock;

    // ------------------------------------------------------------------------
    // Beat acceptance
    // ------------------------------------------------------------------------

    assign first_beat    = (beat_count == 3'd0);
    assign end_flag      = own_data[127];
    assign index_full    = next_index[8];

    assign accept_new    = engine_on
                           && ((phase == PHASE_LOAD) || (phase == PHASE_MATCH))
                           && !load_start
                           && !frame_end_seen
                           && !aborting;

    // An abort in Match drops own beats up to the landmark end record.
    assign abort_discard = engine_on && aborting && (phase == PHASE_MATCH) && !frame_end_seen;

    assign own_ready = !first_beat
                       || (accept_new && (end_flag || index_full || fill_free))
                       || abort_discard;

    assign take = own_valid && own_ready;

    // ------------------------------------------------------------------------
    // Record parsing
    // ------------------------------------------------------------------------

    assign start_slot       = take && first_beat && !end_flag && accept_new && !index_full;
    assign slot_record      = (record_mode == MODE_SLOT) && !aborting;
    assign descriptor_write = take && !first_beat && slot_record && (beat_count <= BEAT_LAST);
    assign record_end       = take && own_last;
    assign record_is_end    = first_beat ? end_flag : (record_mode == MODE_END);
    assign record_counted   = (first_beat ? !end_flag : (record_mode[1] == 1'b0)) && !aborting;
    assign complete         = record_end && !first_beat && slot_record && (beat_count == BEAT_LAST);

    assign malformed_slot_end = record_end && !first_beat && (record_mode == MODE_SLOT) && !complete;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 3'd0;
        end else if (take) begin
            if (own_last) begin
                beat_count <= 3'd0;
            end else if (beat_count != BEAT_EXTRA) begin
                beat_count <= beat_count + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_mode <= MODE_SLOT;
        end else if (take && first_beat) begin
            if (end_flag) begin
                record_mode <= MODE_END;
            end else if (start_slot) begin
                record_mode <= MODE_SLOT;
            end else if (aborting) begin
                record_mode <= MODE_ABORTED;
            end else begin
                record_mode <= MODE_DISCARD;
            end
        end else if (aborting && ((record_mode == MODE_SLOT) || (record_mode == MODE_DISCARD))) begin
            record_mode <= MODE_ABORTED;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_end_seen <= 1'b0;
        end else if (load_start) begin
            frame_end_seen <= 1'b0;
        end else if (record_end && record_is_end) begin
            frame_end_seen <= 1'b1;
        end
    end

    // landmark numbers, given to well-formed records only
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_index <= 9'd0;
        end else if (load_start) begin
            next_index <= 9'd0;
        end else if (complete) begin
            next_index <= next_index + 9'd1;
        end
    end

    // slots are filled and offered in turn, one-hot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_select <= 3'b001;
        end else if (load_start) begin
            fill_select <= 3'b001;
        end else if (complete) begin
            fill_select <= {fill_select[1:0], fill_select[2]};
        end
    end

    assign fill_slot = {fill_select[2], fill_select[1]};

    // Records cut off by an abort are not counted. Their count would
    // otherwise land after the counters are cleared for the next frame.
    assign lm_count_inc   = record_end && record_counted;
    assign lm_dropped_inc = record_end && record_counted && !complete;
    assign lm_total       = next_index;
    assign end_seen       = frame_end_seen;

    // ------------------------------------------------------------------------
    // Slot headers
    // ------------------------------------------------------------------------

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_header
        logic         header_clock;
        logic [103:0] header;

        fmu_clock_gate u_gate (
            .clk         (clk),
            .enable      (start_slot && fill_select[slot]),
            .test_enable (test_enable),
            .gclk        (header_clock)
        );

        always_ff @(posedge header_clock) begin
            header <= {own_data[111:64], own_data[59:32], own_data[27:0]};
        end

        assign slot_header[slot] = header;

        always_ff @(posedge clk) begin
            if (complete && fill_select[slot]) begin
                slot_index[slot] <= next_index[7:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Query load
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            q_we       <= 1'b0;
            q_complete <= 1'b0;
        end else begin
            q_we       <= descriptor_write;
            q_complete <= complete;
        end
    end

    always_ff @(posedge clk) begin
        if (descriptor_write) begin
            q_slot <= fill_slot;
            q_beat <= 2'(beat_count - 3'd1);
        end
    end

    fmu_clock_gate u_query_gate (
        .clk         (clk),
        .enable      (descriptor_write),
        .test_enable (test_enable),
        .gclk        (query_clock)
    );

    always_ff @(posedge query_clock) begin
        q_data <= own_data;
    end

    // ------------------------------------------------------------------------
    // Slot states
    // ------------------------------------------------------------------------

    // A slot turns ready in the cycle after its last query write. The query
    // is then in the array before the gate can take the landmark.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_state
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_state[slot] <= SLOT_FREE;
            end else begin
                case (slot_state[slot])
                    SLOT_FREE: begin
                        if (start_slot && !own_last && fill_select[slot]) begin
                            slot_state[slot] <= SLOT_FILLING;
                        end
                    end
                    SLOT_FILLING: begin
                        if (aborting) begin
                            slot_state[slot] <= SLOT_FREE;
                        end else if (q_complete && (q_slot == 2'(slot))) begin
                            slot_state[slot] <= SLOT_READY;
                        end else if (malformed_slot_end && fill_select[slot]) begin
                            slot_state[slot] <= SLOT_FREE;
                        end
                    end
                    SLOT_READY: begin
                        if (aborting) begin
                            slot_state[slot] <= SLOT_FREE;
                        end else if (handoff && offer_select[slot]) begin
                            slot_state[slot] <= SLOT_BUSY;
                        end
                    end
                    default: begin
                        if (slot_release && (slot_release_id == 2'(slot))) begin
                            slot_state[slot] <= SLOT_FREE;
                        end
                    end
                endcase
            end
        end
    end

    assign fill_free = (fill_select[0] && (slot_state[0] == SLOT_FREE))
                       || (fill_select[1] && (slot_state[1] == SLOT_FREE))
                       || (fill_select[2] && (slot_state[2] == SLOT_FREE));

    assign offer_ready = (offer_select[0] && (slot_state[0] == SLOT_READY))
                         || (offer_select[1] && (slot_state[1] == SLOT_READY))
                         || (offer_select[2] && (slot_state[2] == SLOT_READY));

    assign intake_idle = (slot_state[0] == SLOT_FREE)
                         && (slot_state[1] == SLOT_FREE)
                         && (slot_state[2] == SLOT_FREE);

    assign pending = (slot_state[0] == SLOT_FILLING) || (slot_state[0] == SLOT_READY)
                     || (slot_state[1] == SLOT_FILLING) || (slot_state[1] == SLOT_READY)
                     || (slot_state[2] == SLOT_FILLING) || (slot_state[2] == SLOT_READY);

    // ------------------------------------------------------------------------
    // Handoff to the gate
    // ------------------------------------------------------------------------

    assign offer_landmark = (phase == PHASE_MATCH) && !aborting && offer_ready;
    assign offer_token    = (phase == PHASE_MATCH) && !aborting
                            && frame_end_seen && !token_sent && !pending;

    assign lm_valid     = offer_landmark || offer_token;
    assign lm_frame_end = !offer_landmark;
    assign handoff      = lm_ready && offer_landmark;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offer_select <= 3'b001;
        end else if (load_start) begin
            offer_select <= 3'b001;
        end else if (handoff) begin
            offer_select <= {offer_select[1:0], offer_select[2]};
        end
    end

    assign offer_slot = {offer_select[2], offer_select[1]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            token_sent <= 1'b0;
        end else if (load_start) begin
            token_sent <= 1'b0;
        end else if (lm_ready && offer_token) begin
            token_sent <= 1'b1;
        end
    end

    assign offer_header = ({104{offer_select[0]}} & slot_header[0])
                          | ({104{offer_select[1]}} & slot_header[1])
                          | ({104{offer_select[2]}} & slot_header[2]);

    assign lm_index = ({8{offer_select[0]}} & slot_index[0])
                      | ({8{offer_select[1]}} & slot_index[1])
                      | ({8{offer_select[2]}} & slot_index[2]);

    assign lm_slot  = offer_slot;
    assign lm_u     = offer_header[16:0];
    assign lm_hw_x  = offer_header[27:17];
    assign lm_v     = offer_header[44:28];
    assign lm_hw_y  = offer_header[55:45];
    assign lm_a     = offer_header[71:56];
    assign lm_b     = offer_header[87:72];
    assign lm_c     = offer_header[103:88];

endmodule
