// ============================================================================
// fmu_fetch.sv
// Survivor descriptor reads and row register
// ============================================================================

module fmu_fetch #(
    parameter int LANES = 32
) (
    input  logic               clk,
    input  logic               rst_n,

    // survivor stream from the gate
    input  logic               sv_valid,
    output logic               sv_ready,
    input  logic [8:0]         sv_kp,
    input  logic               sv_has_kp,
    input  logic [1:0]         sv_slot,
    input  logic [7:0]         sv_lm_index,
    input  logic               sv_lm_end,
    input  logic               sv_frame_end,

    // descriptor banks
    output logic               desc_bank0_ce,
    output logic [7:0]         desc_bank0_addr,
    input  logic [255:0]       desc_bank0_rdata,
    output logic               desc_bank1_ce,
    output logic [7:0]         desc_bank1_addr,
    input  logic [255:0]       desc_bank1_rdata,
    output logic               desc_bank2_ce,
    output logic [7:0]         desc_bank2_addr,
    input  logic [255:0]       desc_bank2_rdata,
    output logic               desc_bank3_ce,
    output logic [7:0]         desc_bank3_addr,
    input  logic [255:0]       desc_bank3_rdata,

    // rows to the distance array
    output logic               row_valid,
    output logic [8*LANES-1:0] row_data,
    output logic [1:0]         row_part,
    output logic               row_has_kp,
    output logic [8:0]         row_kp,
    output logic [1:0]         row_slot,
    output logic [7:0]         row_lm_index,
    output logic               row_lm_end,
    output logic               row_frame_end,

    output logic               fetch_idle
);

    localparam int PARTS = 64 / LANES;

    typedef struct packed {
        logic       has_kp;
        logic [8:0] kp;
        logic [1:0] slot;
        logic [7:0] lm_index;
        logic       lm_end;
        logic       frame_end;
    } item_t;

    // ========================================================================
    // Item register
    // ========================================================================

    // A candidate stays here for one cycle per part and a tag-only item for
    // one cycle.
    logic       item_valid;
    item_t      item;
    logic [1:0] item_part;
    logic       item_last_part;
    logic       take;

    assign item_last_part = ~item.has_kp | (item_part == 2'(PARTS - 1));
    assign sv_ready       = ~item_valid | item_last_part;
    assign take           = sv_valid & sv_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            item_valid <= 1'b0;
        end else if (take) begin
            item_valid <= 1'b1;
        end else if (item_last_part) begin
            item_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            item_part <= 2'd0;
        end else begin
            item_part <= item_part + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            item <= '{has_kp:    sv_has_kp,
                      kp:        sv_kp,
                      slot:      sv_slot,
                      lm_index:  sv_lm_index,
                      lm_end:    sv_lm_end,
                      frame_end: sv_frame_end};
        end
    end

    // ========================================================================
    // Bank reads
    // ========================================================================

    // Keypoint k lives in bank k mod 4, rows {k[8:2], half}. With 16 lanes a
    // row feeds two cycles, so a read is issued only on even parts, when the
    // row register is free in the following cycle.
    logic       read;
    logic       read_half;
    logic [7:0] read_address;

    if (LANES == 32) begin : g_read32
        assign read      = item_valid & item.has_kp;
        assign read_half = item_part[0];
    end else begin : g_read16
        assign read      = item_valid & item.has_kp & ~item_part[0];
        assign read_half = item_part[1];
    end

    assign read_address = {item.kp[8:2], read_half};

    assign desc_bank0_ce   = read & (item.kp[1:0] == 2'd0);
    assign desc_bank1_ce   = read & (item.kp[1:0] == 2'd1);
    assign desc_bank2_ce   = read & (item.kp[1:0] == 2'd2);
    assign desc_bank3_ce   = read & (item.kp[1:0] == 2'd3);
    assign desc_bank0_addr = read_address;
    assign desc_bank1_addr = read_address;
    assign desc_bank2_addr = read_address;
    assign desc_bank3_addr = read_address;

    // ========================================================================
    // Read data cycle
    // ========================================================================

    logic       pending_valid;
    logic       pending_read;
    logic [1:0] pending_bank;
    logic [1:0] pending_part;
    item_t      pending_item;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= item_valid;
        end
    end

    always_ff @(posedge clk) begin
        pending_read <= read;
        if (item_valid) begin
            pending_bank <= item.kp[1:0];
            pending_part <= item_part;
            pending_item <= item;
        end
    end

    // ========================================================================
    // Row register
    // ========================================================================

    logic [255:0] bank_data;
    logic [255:0] row;
    item_t        row_item;

    always_comb begin
        case (pending_bank)
            2'd0:    bank_data = desc_bank0_rdata;
            2'd1:    bank_data = desc_bank1_rdata;
            2'd2:    bank_data = desc_bank2_rdata;
            default: bank_data = desc_bank3_rdata;
        endcase
    end

    always_ff @(posedge clk) begin
        if (pending_read) begin
            row <= bank_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= pending_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pending_valid) begin
            row_part <= pending_part;
            row_item <= pending_item;
        end
    end

    if (LANES == 32) begin : g_row32
        assign row_data = row;
    end else begin : g_row16
        assign row_data = row_part[0] ? row[255:128] : row[127:0];
    end

    assign row_has_kp    = row_item.has_kp;
    assign row_kp        = row_item.kp;
    assign row_slot      = row_item.slot;
    assign row_lm_index  = row_item.lm_index;
    assign row_lm_end    = row_item.lm_end;
    assign row_frame_end = row_item.frame_end;

    assign fetch_idle = ~(item_valid | pending_valid | row_valid);

endmodule
