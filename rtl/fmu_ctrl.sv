// ============================================================================
// fmu_ctrl.sv
// Frame sequencer, register file and counters
// ============================================================================

module fmu_ctrl #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst_n,

    // register access from the fabric side
    input  logic        reg_req,
    input  logic [9:0]  reg_addr,
    input  logic        reg_write,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        irq_source,

    // unit status
    input  logic        load_complete,
    input  logic        loader_drained,
    input  logic        intake_idle,
    input  logic        intake_end_seen,
    input  logic        gate_idle,
    input  logic        fetch_idle,
    input  logic        array_idle,
    input  logic        tracker_idle,
    input  logic        match_done,
    input  logic        final_done,

    // counter events
    input  logic        kp_dropped_inc,
    input  logic        lm_count_inc,
    input  logic        lm_dropped_inc,
    input  logic        cand_inc,
    input  logic        match_inc,

    // sequencer
    output logic [1:0]  phase,
    output logic        engine_on,
    output logic        load_start,
    output logic        final_start,
    output logic        aborting,

    // configuration
    output logic        cfg_enable,
    output logic [1:0]  cfg_instance,
    output logic [2:0]  cfg_sx,
    output logic [2:0]  cfg_sy,
    output logic [15:0] cfg_gate_thr,
    output logic [7:0]  cfg_ratio
);

    localparam logic [1:0]  PHASE_LOAD  = 2'd0;
    localparam logic [1:0]  PHASE_MATCH = 2'd1;
    localparam logic [1:0]  PHASE_FINAL = 2'd2;
    localparam logic [1:0]  PHASE_DONE  = 2'd3;

    localparam logic [31:0] ID_VALUE    = 32'h464D_5531;
    localparam logic [19:0] COUNT_LAST  = 20'hF_FFFE;
    localparam int          COUNTERS    = 5;

    // word addresses
    localparam logic [9:0]  ADDR_ID          = 10'h000;
    localparam logic [9:0]  ADDR_CTRL        = 10'h001;
    localparam logic [9:0]  ADDR_GRID        = 10'h002;
    localparam logic [9:0]  ADDR_GATE_THR    = 10'h003;
    localparam logic [9:0]  ADDR_RATIO       = 10'h004;
    localparam logic [9:0]  ADDR_STATUS      = 10'h005;
    localparam logic [9:0]  ADDR_IRQ_EN      = 10'h006;
    localparam logic [9:0]  ADDR_HWCFG       = 10'h007;
    localparam logic [9:0]  ADDR_KP_DROPPED  = 10'h008;
    localparam logic [9:0]  ADDR_LM_COUNT    = 10'h009;
    localparam logic [9:0]  ADDR_LM_DROPPED  = 10'h00A;
    localparam logic [9:0]  ADDR_CAND_COUNT  = 10'h00B;
    localparam logic [9:0]  ADDR_MATCH_COUNT = 10'h00C;

    logic        request;
    logic        armed;
    logic        access;
    logic        write_access;
    logic [31:0] read_value;

    logic        enable;
    logic [1:0]  instance_number;
    logic [2:0]  grid_sx;
    logic [2:0]  grid_sy;
    logic [15:0] gate_threshold;
    logic [7:0]  ratio_threshold;
    logic        irq_enable;
    logic        load_done;
    logic        frame_done;

    logic        enter_load;
    logic        enter_match;
    logic        enter_final;
    logic        enter_done;
    logic        abort_write;
    logic        abort_start;
    logic        drain_done;
    logic        done_clear;

    logic [COUNTERS-1:0] count_event;
    logic [COUNTERS-1:0] count_full;
    logic [19:0]         count [COUNTERS];

    // ------------------------------------------------------------------------
    // Register access handshake, core side
    // ------------------------------------------------------------------------

    // The synchronized request reads high through reset. A request is served
    // only after it has been seen low since the last reset.
    fmu_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (reg_req),
        .q     (request)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!request) begin
            armed <= 1'b1;
        end
    end

    assign access       = armed && request && !reg_ack;
    assign write_access = access && reg_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
        end else if (access) begin
            reg_ack <= 1'b1;
        end else if (!request) begin
            reg_ack <= 1'b0;
        end
    end

    always_comb begin
        case (reg_addr)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_CTRL:        read_value = {26'd0, instance_number, 3'd0, enable};
            ADDR_GRID:        read_value = {25'd0, grid_sy, 1'b0, grid_sx};
            ADDR_GATE_THR:    read_value = {16'd0, gate_threshold};
            ADDR_RATIO:       read_value = {24'd0, ratio_threshold};
            ADDR_STATUS:      read_value = {26'd0, phase, 1'b0, aborting, frame_done, load_done};
            ADDR_IRQ_EN:      read_value = {31'd0, irq_enable};
            ADDR_HWCFG:       read_value = {26'd0, 6'(LANES)};
            ADDR_KP_DROPPED:  read_value = {12'd0, count[0]};
            ADDR_LM_COUNT:    read_value = {12'd0, count[1]};
            ADDR_LM_DROPPED:  read_value = {12'd0, count[2]};
            ADDR_CAND_COUNT:  read_value = {12'd0, count[3]};
            ADDR_MATCH_COUNT: read_value = {12'd0, count[4]};
            default:          read_value = 32'd0;
        endcase
    end

    // held until the next access
    always_ff @(posedge clk) begin
        if (access && !reg_write) begin
            reg_rdata <= read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable          <= 1'b0;
            instance_number <= 2'd0;
        end else if (write_access && (reg_addr == ADDR_CTRL)) begin
            if (reg_wdata[0]) begin
                enable <= 1'b1;
            end
            if (!enable) begin
                instance_number <= reg_wdata[5:4];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grid_sx         <= 3'd6;
            grid_sy         <= 3'd6;
            gate_threshold  <= 16'd0;
            ratio_threshold <= 8'd0;
            irq_enable      <= 1'b0;
        end else if (write_access) begin
            case (reg_addr)
                ADDR_GRID: begin
                    grid_sx <= reg_wdata[2:0];
                    grid_sy <= reg_wdata[6:4];
                end
                ADDR_GATE_THR: begin
                    gate_threshold <= reg_wdata[15:0];
                end
                ADDR_RATIO: begin
                    ratio_threshold <= reg_wdata[7:0];
                end
                ADDR_IRQ_EN: begin
                    irq_enable <= reg_wdata[0];
                end
                default: begin
                end
            endcase
        end
    end

    assign cfg_enable   = enable;
    assign cfg_instance = instance_number;

    // engine copies, taken on Load entry
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_sx       <= 3'd6;
            cfg_sy       <= 3'd6;
            cfg_gate_thr <= 16'd0;
            cfg_ratio    <= 8'd0;
        end else if (enter_load) begin
            cfg_sx       <= grid_sx;
            cfg_sy       <= grid_sy;
            cfg_gate_thr <= gate_threshold;
            cfg_ratio    <= ratio_threshold;
        end
    end

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    assign done_clear  = write_access && (reg_addr == ADDR_STATUS) && reg_wdata[1];
    assign abort_write = write_access && (reg_addr == ADDR_CTRL) && reg_wdata[1];
    assign abort_start = abort_write && engine_on && !aborting
                         && ((phase == PHASE_LOAD) || (phase == PHASE_MATCH));

    assign drain_done = aborting
                        && intake_idle
                        && gate_idle
                        && fetch_idle
                        && array_idle
                        && tracker_idle
                        && ((phase == PHASE_LOAD) ? loader_drained : intake_end_seen);

    assign enter_load  = (!engine_on && enable)
                         || (engine_on && (phase == PHASE_DONE) && done_clear)
                         || drain_done;
    assign enter_match = engine_on && (phase == PHASE_LOAD) && !aborting && !abort_start
                         && !load_start && load_complete;
    assign enter_final = (phase == PHASE_MATCH) && !aborting && !abort_start && match_done;
    assign enter_done  = (phase == PHASE_FINAL) && final_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            engine_on <= 1'b0;
        end else if (enable) begin
            engine_on <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_LOAD;
        end else if (enter_load) begin
            phase <= PHASE_LOAD;
        end else if (enter_match) begin
            phase <= PHASE_MATCH;
        end else if (enter_final) begin
            phase <= PHASE_FINAL;
        end else if (enter_done) begin
            phase <= PHASE_DONE;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aborting <= 1'b0;
        end else if (abort_start) begin
            aborting <= 1'b1;
        end else if (drain_done) begin
            aborting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_start  <= 1'b0;
            final_start <= 1'b0;
        end else begin
            load_start  <= enter_load;
            final_start <= enter_final;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_done <= 1'b0;
        end else if (enter_load) begin
            load_done <= 1'b0;
        end else if (enter_match) begin
            load_done <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_done <= 1'b0;
        end else if (enter_done) begin
            frame_done <= 1'b1;
        end else if (enter_load) begin
            frame_done <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_source <= 1'b0;
        end else begin
            irq_source <= frame_done && irq_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Counters, cleared on Load entry and held at their maximum
    // ------------------------------------------------------------------------

    // Events are registered and the counters cleared in the first Load
    // cycle, when no unit counts. The count chain then has a whole cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_event <= '0;
        end else begin
            count_event <= {match_inc, cand_inc, lm_dropped_inc, lm_count_inc, kp_dropped_inc};
        end
    end

    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
        always_ff @(posedge clk) begin
            if (!rst_n || load_start) begin
                count[counter]      <= 20'd0;
                count_full[counter] <= 1'b0;
            end else if (count_event[counter] && !count_full[counter]) begin
                count[counter]      <= count[counter] + 20'd1;
                count_full[counter] <= (count[counter] == COUNT_LAST);
            end
        end
    end

endmodule
