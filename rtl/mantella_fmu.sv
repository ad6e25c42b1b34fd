// ============================================================================
// mantella_fmu.sv
// Keypoint-descriptor matcher macro top level
// ============================================================================

module mantella_fmu #(
    parameter int LANES = 32
) (
    // clocks and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // landmark chain, west
    input  logic [127:0] chain_w_data,
    input  logic         chain_w_valid,
    input  logic         chain_w_last,
    input  logic [1:0]   chain_w_dest,
    output logic         chain_w_credit,

    // landmark chain, east
    output logic [127:0] chain_e_data,
    output logic         chain_e_valid,
    output logic         chain_e_last,
    output logic [1:0]   chain_e_dest,
    input  logic         chain_e_credit,

    // keypoint stream
    input  logic [255:0] kp_data,
    input  logic         kp_valid,
    input  logic         kp_last,
    output logic         kp_ready,

    // result stream
    output logic [63:0]  res_data,
    output logic         res_valid,
    input  logic         res_ready,

    // AHB-Lite configuration port
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic         irq,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    localparam logic [1:0] PHASE_LOAD  = 2'd0;
    localparam logic [1:0] PHASE_MATCH = 2'd1;
    localparam logic [1:0] PHASE_FINAL = 2'd2;

    // resets and test
    logic               core_rst_n;
    logic               fabric_rst_n;
    logic               core_rst_fabric_n;
    logic               test_enable;

    // sequencer and configuration
    logic [1:0]         phase;
    logic               engine_on;
    logic               load_start;
    logic               final_start;
    logic               aborting;
    logic               cfg_enable;
    logic [1:0]         cfg_instance;
    logic [2:0]         cfg_sx;
    logic [2:0]         cfg_sy;
    logic [15:0]        cfg_gate_thr;
    logic [7:0]         cfg_ratio;

    // register access
    logic               reg_req;
    logic [9:0]         reg_addr;
    logic               reg_write;
    logic [15:0]        reg_wdata;
    logic               reg_ack;
    logic [31:0]        reg_rdata;
    logic               irq_source;

    // status and counter events
    logic               load_complete;
    logic               loader_drained;
    logic               intake_idle;
    logic               intake_end_seen;
    logic               gate_idle;
    logic               fetch_idle;
    logic               array_idle;
    logic               tracker_idle;
    logic               match_done;
    logic               final_done;
    logic               kp_dropped_inc;
    logic               lm_count_inc;
    logic               lm_dropped_inc;
    logic               cand_inc;
    logic               match_inc;
    logic [8:0]         lm_total;

    // chain to intake
    logic               own_valid;
    logic               own_ready;
    logic [127:0]       own_data;
    logic               own_last;

    // intake to gate and array
    logic               lm_valid;
    logic               lm_ready;
    logic [1:0]         lm_slot;
    logic [7:0]         lm_index;
    logic               lm_frame_end;
    logic [16:0]        lm_u;
    logic [16:0]        lm_v;
    logic [10:0]        lm_hw_x;
    logic [10:0]        lm_hw_y;
    logic [15:0]        lm_a;
    logic [15:0]        lm_b;
    logic [15:0]        lm_c;
    logic               q_we;
    logic [1:0]         q_slot;
    logic [1:0]         q_beat;
    logic [127:0]       q_data;
    logic               slot_release;
    logic [1:0]         slot_release_id;

    // gate to fetch
    logic               sv_valid;
    logic               sv_ready;
    logic [8:0]         sv_kp;
    logic               sv_has_kp;
    logic [1:0]         sv_slot;
    logic [7:0]         sv_lm_index;
    logic               sv_lm_end;
    logic               sv_frame_end;

    // fetch to array
    logic               row_valid;
    logic [8*LANES-1:0] row_data;
    logic [1:0]         row_part;
    logic               row_has_kp;
    logic [8:0]         row_kp;
    logic [1:0]         row_slot;
    logic [7:0]         row_lm_index;
    logic               row_lm_end;
    logic               row_frame_end;

    // array to tracker
    logic               dist_valid;
    logic [21:0]        dist_value;
    logic               dist_has_kp;
    logic [8:0]         dist_kp;
    logic [1:0]         dist_slot;
    logic [7:0]         dist_lm_index;
    logic               dist_lm_end;
    logic               dist_frame_end;

    // loader memory ports
    logic [3:0]         loader_desc_ce;
    logic [3:0]         loader_desc_we;
    logic [7:0]         loader_desc_addr;
    logic [255:0]       loader_desc_wdata;
    logic               loader_kp_pos_ce;
    logic               loader_kp_pos_we;
    logic [7:0]         loader_kp_pos_addr;
    logic [63:0]        loader_kp_pos_wdata;
    logic               loader_cell_index_ce;
    logic               loader_cell_index_we;
    logic [7:0]         loader_cell_index_addr;
    logic [33:0]        loader_cell_index_wdata;
    logic               loader_conflict_ce;
    logic               loader_conflict_we;
    logic [7:0]         loader_conflict_addr;
    logic [63:0]        loader_conflict_wdata;
    logic               loader_lm_result_ce;
    logic               loader_lm_result_we;
    logic [7:0]         loader_lm_result_addr;
    logic [63:0]        loader_lm_result_wdata;

    // gate memory ports
    logic               gate_cell_index_ce;
    logic [7:0]         gate_cell_index_addr;
    logic               gate_kp_pos_ce;
    logic [7:0]         gate_kp_pos_addr;

    // fetch memory ports
    logic [3:0]         fetch_desc_ce;
    logic [7:0]         fetch_desc_addr [4];

    // tracker memory ports
    logic               tracker_conflict_ce;
    logic               tracker_conflict_we;
    logic [7:0]         tracker_conflict_addr;
    logic [63:0]        tracker_conflict_wdata;
    logic               tracker_lm_result_ce;
    logic               tracker_lm_result_we;
    logic [7:0]         tracker_lm_result_addr;
    logic [63:0]        tracker_lm_result_wdata;

    // final pass memory ports
    logic               final_conflict_ce;
    logic [7:0]         final_conflict_addr;
    logic               final_lm_result_ce;
    logic [7:0]         final_lm_result_addr;

    // memory pins
    logic [3:0]         desc_ce;
    logic [3:0]         desc_we;
    logic [7:0]         desc_addr [4];
    logic [255:0]       desc_rdata [4];
    logic               kp_pos_ce;
    logic               kp_pos_we;
    logic [7:0]         kp_pos_addr;
    logic [63:0]        kp_pos_rdata;
    logic               cell_index_ce;
    logic               cell_index_we;
    logic [7:0]         cell_index_addr;
    logic [33:0]        cell_index_rdata;
    logic               conflict_ce;
    logic               conflict_we;
    logic [7:0]         conflict_addr;
    logic [63:0]        conflict_wdata;
    logic [63:0]        conflict_rdata;
    logic               lm_result_ce;
    logic               lm_result_we;
    logic [7:0]         lm_result_addr;
    logic [63:0]        lm_result_wdata;
    logic [63:0]        lm_result_rdata;

    // ------------------------------------------------------------------------
    // Resets and test controls
    // ------------------------------------------------------------------------

    fmu_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n_async (rst_n),
        .rst_n       (core_rst_n)
    );

    fmu_reset_sync u_fabric_reset (
        .clk         (hclk),
        .rst_n_async (hresetn),
        .rst_n       (fabric_rst_n)
    );

    // core reset seen on the fabric clock, stretched over a short pulse
    fmu_reset_sync u_core_reset_fabric (
        .clk         (hclk),
        .rst_n_async (rst_n),
        .rst_n       (core_rst_fabric_n)
    );

    assign test_enable = test_mode || scan_en;

    // stitched after placement
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Configuration port and sequencer
    // ------------------------------------------------------------------------

    fmu_ahb_bridge u_bridge (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .fabric_rst_n      (fabric_rst_n),
        .core_rst_fabric_n (core_rst_fabric_n),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hwdata            (hwdata),
        .hready            (hready),
        .hrdata            (hrdata),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .irq               (irq),
        .reg_req           (reg_req),
        .reg_addr          (reg_addr),
        .reg_write         (reg_write),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .irq_source        (irq_source)
    );

    fmu_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .reg_req         (reg_req),
        .reg_addr        (reg_addr),
        .reg_write       (reg_write),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .irq_source      (irq_source),
        .load_complete   (load_complete),
        .loader_drained  (loader_drained),
        .intake_idle     (intake_idle),
        .intake_end_seen (intake_end_seen),
        .gate_idle       (gate_idle),
        .fetch_idle      (fetch_idle),
        .array_idle      (array_idle),
        .tracker_idle    (tracker_idle),
        .match_done      (match_done),
        .final_done      (final_done),
        .kp_dropped_inc  (kp_dropped_inc),
        .lm_count_inc    (lm_count_inc),
        .lm_dropped_inc  (lm_dropped_inc),
        .cand_inc        (cand_inc),
        .match_inc       (match_inc),
        .phase           (phase),
        .engine_on       (engine_on),
        .load_start      (load_start),
        .final_start     (final_start),
        .aborting        (aborting),
        .cfg_enable      (cfg_enable),
        .cfg_instance    (cfg_instance),
        .cfg_sx          (cfg_sx),
        .cfg_sy          (cfg_sy),
        .cfg_gate_thr    (cfg_gate_thr),
        .cfg_ratio       (cfg_ratio)
    );

    // ------------------------------------------------------------------------
    // Landmark chain and intake
    // ------------------------------------------------------------------------

    fmu_chain u_chain (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (test_enable),
        .cfg_enable     (cfg_enable),
        .cfg_instance   (cfg_instance),
        .chain_w_data   (chain_w_data),
        .chain_w_valid  (chain_w_valid),
        .chain_w_last   (chain_w_last),
        .chain_w_dest   (chain_w_dest),
        .chain_w_credit (chain_w_credit),
        .chain_e_data   (chain_e_data),
        .chain_e_valid  (chain_e_valid),
        .chain_e_last   (chain_e_last),
        .chain_e_dest   (chain_e_dest),
        .chain_e_credit (chain_e_credit),
        .own_valid      (own_valid),
        .own_ready      (own_ready),
        .own_data       (own_data),
        .own_last       (own_last)
    );

    fmu_lm_intake u_intake (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_enable     (test_enable),
        .phase           (phase),
        .engine_on       (engine_on),
        .load_start      (load_start),
        .aborting        (aborting),
        .own_valid       (own_valid),
        .own_ready       (own_ready),
        .own_data        (own_data),
        .own_last        (own_last),
        .lm_valid        (lm_valid),
        .lm_ready        (lm_ready),
        .lm_slot         (lm_slot),
        .lm_index        (lm_index),
        .lm_frame_end    (lm_frame_end),
        .lm_u            (lm_u),
        .lm_v            (lm_v),
        .lm_hw_x         (lm_hw_x),
        .lm_hw_y         (lm_hw_y),
        .lm_a            (lm_a),
        .lm_b            (lm_b),
        .lm_c            (lm_c),
        .q_we            (q_we),
        .q_slot          (q_slot),
        .q_beat          (q_beat),
        .q_data          (q_data),
        .slot_release    (slot_release),
        .slot_release_id (slot_release_id),
        .lm_count_inc    (lm_count_inc),
        .lm_dropped_inc  (lm_dropped_inc),
        .lm_total        (lm_total),
        .intake_idle     (intake_idle),
        .end_seen        (intake_end_seen)
    );

    // ------------------------------------------------------------------------
    // Keypoint loader
    // ------------------------------------------------------------------------

    fmu_kp_loader u_loader (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_enable      (test_enable),
        .phase            (phase),
        .engine_on        (engine_on),
        .load_start       (load_start),
        .aborting         (aborting),
        .cfg_sx           (cfg_sx),
        .cfg_sy           (cfg_sy),
        .kp_data          (kp_data),
        .kp_valid         (kp_valid),
        .kp_last          (kp_last),
        .kp_ready         (kp_ready),
        .desc_ce          (loader_desc_ce),
        .desc_we          (loader_desc_we),
        .desc_addr        (loader_desc_addr),
        .desc_wdata       (loader_desc_wdata),
        .kp_pos_ce        (loader_kp_pos_ce),
        .kp_pos_we        (loader_kp_pos_we),
        .kp_pos_addr      (loader_kp_pos_addr),
        .kp_pos_wdata     (loader_kp_pos_wdata),
        .cell_index_ce    (loader_cell_index_ce),
        .cell_index_we    (loader_cell_index_we),
        .cell_index_addr  (loader_cell_index_addr),
        .cell_index_wdata (loader_cell_index_wdata),
        .conflict_ce      (loader_conflict_ce),
        .conflict_we      (loader_conflict_we),
        .conflict_addr    (loader_conflict_addr),
        .conflict_wdata   (loader_conflict_wdata),
        .lm_result_ce     (loader_lm_result_ce),
        .lm_result_we     (loader_lm_result_we),
        .lm_result_addr   (loader_lm_result_addr),
        .lm_result_wdata  (loader_lm_result_wdata),
        .kp_dropped_inc   (kp_dropped_inc),
        .load_complete    (load_complete),
        .drained          (loader_drained)
    );

    // ------------------------------------------------------------------------
    // Match pipeline
    // ------------------------------------------------------------------------

    fmu_gate u_gate (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .cfg_sx           (cfg_sx),
        .cfg_sy           (cfg_sy),
        .cfg_gate_thr     (cfg_gate_thr),
        .lm_valid         (lm_valid),
        .lm_ready         (lm_ready),
        .lm_slot          (lm_slot),
        .lm_index         (lm_index),
        .lm_frame_end     (lm_frame_end),
        .lm_u             (lm_u),
        .lm_v             (lm_v),
        .lm_hw_x          (lm_hw_x),
        .lm_hw_y          (lm_hw_y),
        .lm_a             (lm_a),
        .lm_b             (lm_b),
        .lm_c             (lm_c),
        .cell_index_ce    (gate_cell_index_ce),
        .cell_index_addr  (gate_cell_index_addr),
        .cell_index_rdata (cell_index_rdata),
        .kp_pos_ce        (gate_kp_pos_ce),
        .kp_pos_addr      (gate_kp_pos_addr),
        .kp_pos_rdata     (kp_pos_rdata),
        .sv_valid         (sv_valid),
        .sv_ready         (sv_ready),
        .sv_kp            (sv_kp),
        .sv_has_kp        (sv_has_kp),
        .sv_slot          (sv_slot),
        .sv_lm_index      (sv_lm_index),
        .sv_lm_end        (sv_lm_end),
        .sv_frame_end     (sv_frame_end),
        .gate_idle        (gate_idle)
    );

    fmu_fetch #(
        .LANES (LANES)
    ) u_fetch (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .sv_valid         (sv_valid),
        .sv_ready         (sv_ready),
        .sv_kp            (sv_kp),
        .sv_has_kp        (sv_has_kp),
        .sv_slot          (sv_slot),
        .sv_lm_index      (sv_lm_index),
        .sv_lm_end        (sv_lm_end),
        .sv_frame_end     (sv_frame_end),
        .desc_bank0_ce    (fetch_desc_ce[0]),
        .desc_bank0_addr  (fetch_desc_addr[0]),
        .desc_bank0_rdata (desc_rdata[0]),
        .desc_bank1_ce    (fetch_desc_ce[1]),
        .desc_bank1_addr  (fetch_desc_addr[1]),
        .desc_bank1_rdata (desc_rdata[1]),
        .desc_bank2_ce    (fetch_desc_ce[2]),
        .desc_bank2_addr  (fetch_desc_addr[2]),
        .desc_bank2_rdata (desc_rdata[2]),
        .desc_bank3_ce    (fetch_desc_ce[3]),
        .desc_bank3_addr  (fetch_desc_addr[3]),
        .desc_bank3_rdata (desc_rdata[3]),
        .row_valid        (row_valid),
        .row_data         (row_data),
        .row_part         (row_part),
        .row_has_kp       (row_has_kp),
        .row_kp           (row_kp),
        .row_slot         (row_slot),
        .row_lm_index     (row_lm_index),
        .row_lm_end       (row_lm_end),
        .row_frame_end    (row_frame_end),
        .fetch_idle       (fetch_idle)
    );

    fmu_dist_array #(
        .LANES (LANES)
    ) u_array (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (test_enable),
        .q_we           (q_we),
        .q_slot         (q_slot),
        .q_beat         (q_beat),
        .q_data         (q_data),
        .row_valid      (row_valid),
        .row_data       (row_data),
        .row_part       (row_part),
        .row_has_kp     (row_has_kp),
        .row_kp         (row_kp),
        .row_slot       (row_slot),
        .row_lm_index   (row_lm_index),
        .row_lm_end     (row_lm_end),
        .row_frame_end  (row_frame_end),
        .dist_valid     (dist_valid),
        .dist_value     (dist_value),
        .dist_has_kp    (dist_has_kp),
        .dist_kp        (dist_kp),
        .dist_slot      (dist_slot),
        .dist_lm_index  (dist_lm_index),
        .dist_lm_end    (dist_lm_end),
        .dist_frame_end (dist_frame_end),
        .array_idle     (array_idle)
    );

    fmu_tracker u_tracker (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .cfg_ratio       (cfg_ratio),
        .dist_valid      (dist_valid),
        .dist_value      (dist_value),
        .dist_has_kp     (dist_has_kp),
        .dist_kp         (dist_kp),
        .dist_slot       (dist_slot),
        .dist_lm_index   (dist_lm_index),
        .dist_lm_end     (dist_lm_end),
        .dist_frame_end  (dist_frame_end),
        .conflict_ce     (tracker_conflict_ce),
        .conflict_we     (tracker_conflict_we),
        .conflict_addr   (tracker_conflict_addr),
        .conflict_wdata  (tracker_conflict_wdata),
        .conflict_rdata  (conflict_rdata),
        .lm_result_ce    (tracker_lm_result_ce),
        .lm_result_we    (tracker_lm_result_we),
        .lm_result_addr  (tracker_lm_result_addr),
        .lm_result_wdata (tracker_lm_result_wdata),
        .slot_release    (slot_release),
        .slot_release_id (slot_release_id),
        .match_done      (match_done),
        .cand_inc        (cand_inc),
        .tracker_idle    (tracker_idle)
    );

    fmu_final_pass u_final_pass (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .final_start     (final_start),
        .lm_total        (lm_total),
        .final_done      (final_done),
        .match_inc       (match_inc),
        .lm_result_ce    (final_lm_result_ce),
        .lm_result_addr  (final_lm_result_addr),
        .lm_result_rdata (lm_result_rdata),
        .conflict_ce     (final_conflict_ce),
        .conflict_addr   (final_conflict_addr),
        .conflict_rdata  (conflict_rdata),
        .res_data        (res_data),
        .res_valid       (res_valid),
        .res_ready       (res_ready)
    );

    // ------------------------------------------------------------------------
    // Memory ports by phase
    // ------------------------------------------------------------------------

    // The loader owns every memory in Load, the gate, fetcher and tracker
    // in Match, and the final pass in Final.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            if (phase == PHASE_LOAD) begin
                desc_ce[bank]   = loader_desc_ce[bank];
                desc_we[bank]   = loader_desc_we[bank];
                desc_addr[bank] = loader_desc_addr;
            end else begin
                desc_ce[bank]   = fetch_desc_ce[bank];
                desc_we[bank]   = 1'b0;
                desc_addr[bank] = fetch_desc_addr[bank];
            end
        end
    end

    always_comb begin
        if (phase == PHASE_LOAD) begin
            kp_pos_ce       = loader_kp_pos_ce;
            kp_pos_we       = loader_kp_pos_we;
            kp_pos_addr     = loader_kp_pos_addr;
            cell_index_ce   = loader_cell_index_ce;
            cell_index_we   = loader_cell_index_we;
            cell_index_addr = loader_cell_index_addr;
        end else begin
            kp_pos_ce       = gate_kp_pos_ce;
            kp_pos_we       = 1'b0;
            kp_pos_addr     = gate_kp_pos_addr;
            cell_index_ce   = gate_cell_index_ce;
            cell_index_we   = 1'b0;
            cell_index_addr = gate_cell_index_addr;
        end
    end

    always_comb begin
        case (phase)
            PHASE_LOAD: begin
                conflict_ce     = loader_conflict_ce;
                conflict_we     = loader_conflict_we;
                conflict_addr   = loader_conflict_addr;
                conflict_wdata  = loader_conflict_wdata;
                lm_result_ce    = loader_lm_result_ce;
                lm_result_we    = loader_lm_result_we;
                lm_result_addr  = loader_lm_result_addr;
                lm_result_wdata = loader_lm_result_wdata;
            end
            PHASE_MATCH: begin
                conflict_ce     = tracker_conflict_ce;
                conflict_we     = tracker_conflict_we;
                conflict_addr   = tracker_conflict_addr;
                conflict_wdata  = tracker_conflict_wdata;
                lm_result_ce    = tracker_lm_result_ce;
                lm_result_we    = tracker_lm_result_we;
                lm_result_addr  = tracker_lm_result_addr;
                lm_result_wdata = tracker_lm_result_wdata;
            end
            PHASE_FINAL: begin
                conflict_ce     = final_conflict_ce;
                conflict_we     = 1'b0;
                conflict_addr   = final_conflict_addr;
                conflict_wdata  = tracker_conflict_wdata;
                lm_result_ce    = final_lm_result_ce;
                lm_result_we    = 1'b0;
                lm_result_addr  = final_lm_result_addr;
                lm_result_wdata = tracker_lm_result_wdata;
            end
            default: begin
                conflict_ce     = 1'b0;
                conflict_we     = 1'b0;
                conflict_addr   = final_conflict_addr;
                conflict_wdata  = tracker_conflict_wdata;
                lm_result_ce    = 1'b0;
                lm_result_we    = 1'b0;
                lm_result_addr  = final_lm_result_addr;
                lm_result_wdata = tracker_lm_result_wdata;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    fmu_sram_256x256 u_desc_bank0 (
        .clk   (clk),
        .ce    (desc_ce[0]),
        .we    (desc_we[0]),
        .addr  (desc_addr[0]),
        .wdata (loader_desc_wdata),
        .rdata (desc_rdata[0])
    );

    fmu_sram_256x256 u_desc_bank1 (
        .clk   (clk),
        .ce    (desc_ce[1]),
        .we    (desc_we[1]),
        .addr  (desc_addr[1]),
        .wdata (loader_desc_wdata),
        .rdata (desc_rdata[1])
    );

    fmu_sram_256x256 u_desc_bank2 (
        .clk   (clk),
        .ce    (desc_ce[2]),
        .we    (desc_we[2]),
        .addr  (desc_addr[2]),
        .wdata (loader_desc_wdata),
        .rdata (desc_rdata[2])
    );

    fmu_sram_256x256 u_desc_bank3 (
        .clk   (clk),
        .ce    (desc_ce[3]),
        .we    (desc_we[3]),
        .addr  (desc_addr[3]),
        .wdata (loader_desc_wdata),
        .rdata (desc_rdata[3])
    );

    fmu_sram_256x64 u_kp_pos (
        .clk   (clk),
        .ce    (kp_pos_ce),
        .we    (kp_pos_we),
        .addr  (kp_pos_addr),
        .wdata (loader_kp_pos_wdata),
        .rdata (kp_pos_rdata)
    );

    fmu_sram_256x64 u_conflict (
        .clk   (clk),
        .ce    (conflict_ce),
        .we    (conflict_we),
        .addr  (conflict_addr),
        .wdata (conflict_wdata),
        .rdata (conflict_rdata)
    );

    fmu_sram_256x64 u_lm_result (
        .clk   (clk),
        .ce    (lm_result_ce),
        .we    (lm_result_we),
        .addr  (lm_result_addr),
        .wdata (lm_result_wdata),
        .rdata (lm_result_rdata)
    );

    fmu_sram_256x34 u_cell_index (
        .clk   (clk),
        .ce    (cell_index_ce),
        .we    (cell_index_we),
        .addr  (cell_index_addr),
        .wdata (loader_cell_index_wdata),
        .rdata (cell_index_rdata)
    );

endmodule
