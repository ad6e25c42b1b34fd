// ============================================================================
// fmu_chain.sv
// Landmark chain registers, forward buffer and credits
// ============================================================================

module fmu_chain (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // configuration
    input  logic         cfg_enable,
    input  logic [1:0]   cfg_instance,

    // west pins
    input  logic [127:0] chain_w_data,
    input  logic         chain_w_valid,
    input  logic         chain_w_last,
    input  logic [1:0]   chain_w_dest,
    output logic         chain_w_credit,

    // east pins
    output logic [127:0] chain_e_data,
    output logic         chain_e_valid,
    output logic         chain_e_last,
    output logic [1:0]   chain_e_dest,
    input  logic         chain_e_credit,

    // own beats to the landmark intake
    output logic         own_valid,
    input  logic         own_ready,
    output logic [127:0] own_data,
    output logic         own_last
);

    localparam int          DEPTH       = 10;
    localparam int          STORE_DEPTH = DEPTH - 1;
    localparam logic [3:0]  FULL_CREDIT = 4'(DEPTH);
    localparam logic [3:0]  LAST_ENTRY  = 4'(STORE_DEPTH - 1);

    // beats packed as dest, last and data
    logic [130:0] west_beat;
    logic         west_valid;

    logic [130:0] head_beat;
    logic [130:0] head_source;
    logic         head_valid;
    logic         head_own;
    logic         head_open;
    logic         head_load;

    logic [130:0] store_beat [STORE_DEPTH];
    logic [3:0]   store_count;
    logic [3:0]   read_pointer;
    logic [3:0]   write_pointer;
    logic         store_empty;
    logic         store_push;
    logic         store_pop;

    logic         credit_in;
    logic [3:0]   credit_count;
    logic [3:0]   grant_count;
    logic         send_east;
    logic         send_own;
    logic         head_leave;

    logic [130:0] east_beat;

    logic         head_clock;
    logic         east_clock;

    // ------------------------------------------------------------------------
    // West input registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            west_valid <= 1'b0;
        end else begin
            west_valid <= chain_w_valid;
        end
    end

    always_ff @(posedge clk) begin
        west_beat <= {chain_w_dest, chain_w_last, chain_w_data};
    end

    // ------------------------------------------------------------------------
    // Head of the forward buffer (middle stage)
    // ------------------------------------------------------------------------

    assign head_own   = head_valid && cfg_enable && (head_beat[130:129] == cfg_instance);
    assign send_east  = head_valid && !head_own && (credit_count != 4'd0);
    assign send_own   = head_valid && head_own && own_ready;
    assign head_leave = send_east || send_own;
    assign head_open  = !head_valid || head_leave;

    assign store_empty = (store_count == 4'd0);
    assign head_load   = head_open && (!store_empty || west_valid);
    assign store_pop   = head_open && !store_empty;
    assign store_push  = west_valid && !(head_open && store_empty);

    // bypass when the store is empty
    always_comb begin
        head_source = west_beat;
        for (int entry = 0; entry < STORE_DEPTH; entry++) begin
            if (!store_empty && (read_pointer == 4'(entry))) begin
                head_source = store_beat[entry];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_open) begin
            head_valid <= !store_empty || west_valid;
        end
    end

    fmu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gclk        (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_beat <= head_source;
    end

    // ------------------------------------------------------------------------
    // Store behind the head
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_count <= 4'd0;
        end else if (store_push && !store_pop) begin
            store_count <= store_count + 4'd1;
        end else if (!store_push && store_pop) begin
            store_count <= store_count - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
        end else if (store_push) begin
            write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
        end else if (store_pop) begin
            read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
        end
    end

    for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
        logic         entry_clock;
        logic [130:0] beat;

        fmu_clock_gate u_gate (
            .clk         (clk),
            .enable      (store_push && (write_pointer == 4'(entry))),
            .test_enable (test_enable),
            .gclk        (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            beat <= west_beat;
        end

        assign store_beat[entry] = beat;
    end

    // ------------------------------------------------------------------------
    // Own beats
    // ------------------------------------------------------------------------

    assign own_valid = head_valid && head_own;
    assign own_data  = head_beat[127:0];
    assign own_last  = head_beat[128];

    // ------------------------------------------------------------------------
    // East output registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chain_e_valid <= 1'b0;
        end else begin
            chain_e_valid <= send_east;
        end
    end

    fmu_clock_gate u_east_gate (
        .clk         (clk),
        .enable      (send_east),
        .test_enable (test_enable),
        .gclk        (east_clock)
    );

    always_ff @(posedge east_clock) begin
        east_beat <= head_beat;
    end

    assign chain_e_data = east_beat[127:0];
    assign chain_e_last = east_beat[128];
    assign chain_e_dest = east_beat[130:129];

    // ------------------------------------------------------------------------
    // Credits from the east
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
        end else begin
            credit_in <= chain_e_credit;
        end
    end

    // saturates at the buffer depth
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_count <= 4'd0;
        end else if (credit_in && !send_east) begin
            if (credit_count != FULL_CREDIT) begin
                credit_count <= credit_count + 4'd1;
            end
        end else if (!credit_in && send_east) begin
            credit_count <= credit_count - 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Credits to the west
    // ------------------------------------------------------------------------

    // A freed entry is returned at once and the initial grant waits. The
    // credit latency then stays fixed while the grant overlaps the first traffic.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_count <= FULL_CREDIT;
        end else if (!head_leave && (grant_count != 4'd0)) begin
            grant_count <= grant_count - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chain_w_credit <= 1'b0;
        end else begin
            chain_w_credit <= head_leave || (grant_count != 4'd0);
        end
    end

endmodule
