// ============================================================================
// fmu_ahb_bridge.sv
// AHB-Lite slave and register request handshake
// ============================================================================

module fmu_ahb_bridge (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        fabric_rst_n,
    input  logic        core_rst_fabric_n,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [11:0] haddr,
    // no register field above bit 15, and BUSY acts as IDLE
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq,

    // register access to the core side
    output logic        reg_req,
    output logic [9:0]  reg_addr,
    output logic        reg_write,
    output logic [15:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    input  logic        irq_source
);

    logic       address_valid;
    logic [9:0] address_word;
    logic       address_write;
    logic       address_bad;

    logic       acknowledge;
    logic       core_running;
    logic       response_ready;
    logic       response_error;
    logic       waiting;
    logic       start_error;
    logic       start_request;
    logic       request_error;
    logic       request_done;
    logic       complete;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    // The capture takes the port reset directly, not the synchronized one. A
    // transfer that starts while the slave leaves reset is then held with
    // hreadyout low and performed once the slave runs. The direct use needs
    // no synchronizer because AHB-Lite releases hresetn on a clock edge.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            address_valid <= 1'b0;
        end else if (hready) begin
            address_valid <= hsel && htrans[1];
        end
    end
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge hclk) begin
        if (hready) begin
            address_word  <= haddr[11:2];
            address_write <= hwrite;
            address_bad   <= (hsize != 3'd2) || (haddr[1:0] != 2'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Crossings from the core side
    // ------------------------------------------------------------------------

    // The acknowledge reads high through reset, and no request is raised
    // until the core side has returned to idle.
    fmu_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (hclk),
        .rst_n (fabric_rst_n),
        .d     (reg_ack),
        .q     (acknowledge)
    );

    fmu_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_sync (
        .clk   (hclk),
        .rst_n (fabric_rst_n),
        .d     (core_rst_fabric_n),
        .q     (core_running)
    );

    fmu_sync u_irq_sync (
        .clk   (hclk),
        .rst_n (fabric_rst_n),
        .d     (irq_source),
        .q     (irq)
    );

    // ------------------------------------------------------------------------
    // Data phase
    // ------------------------------------------------------------------------

    assign waiting       = address_valid && !reg_req && !response_ready && !response_error;
    assign start_error   = waiting && (address_bad || !core_running);
    assign start_request = waiting && !address_bad && core_running && !acknowledge;
    assign request_error = address_valid && reg_req && !core_running;
    assign request_done  = address_valid && reg_req && core_running && acknowledge;
    assign complete      = address_valid && response_ready;

    assign hreadyout = !address_valid || response_ready;
    assign hresp     = address_valid && response_error;

    always_ff @(posedge hclk) begin
        if (!fabric_rst_n) begin
            reg_req <= 1'b0;
        end else if (start_request) begin
            reg_req <= 1'b1;
        end else if (request_error || request_done) begin
            reg_req <= 1'b0;
        end
    end

    // ERROR takes two cycles, the second with hreadyout high
    always_ff @(posedge hclk) begin
        if (!fabric_rst_n) begin
            response_error <= 1'b0;
        end else if (complete) begin
            response_error <= 1'b0;
        end else if (start_error || request_error) begin
            response_error <= 1'b1;
        end
    end

    always_ff @(posedge hclk) begin
        if (!fabric_rst_n) begin
            response_ready <= 1'b0;
        end else if (complete) begin
            response_ready <= 1'b0;
        end else if (request_done || (address_valid && response_error)) begin
            response_ready <= 1'b1;
        end
    end

    // held for the core side until the next request
    always_ff @(posedge hclk) begin
        if (start_request) begin
            reg_addr  <= address_word;
            reg_write <= address_write;
            reg_wdata <= hwdata[15:0];
        end
    end

    always_ff @(posedge hclk) begin
        if (request_done) begin
            hrdata <= reg_rdata;
        end
    end

endmodule
