Release 1.1 distance ceiling (DIST_MAX), RTL change
Applied by make to a copy of rtl/; the frozen sources stay as released in 1.0.

diff -ruN a/rtl/fmu_ahb_bridge.sv b/rtl/fmu_ahb_bridge.sv
--- a/rtl/fmu_ahb_bridge.sv	2026-12-23 20:41:16.845811052 +0000
+++ b/rtl/fmu_ahb_bridge.sv	2026-12-23 20:41:16.994766208 +0000
@@ -12,7 +12,7 @@
     // AHB-Lite slave
     input  logic        hsel,
     input  logic [11:0] haddr,
-    // no register field above bit 15, and BUSY acts as IDLE
+    // no register field above bit 21, and BUSY acts as IDLE
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic [1:0]  htrans,
     input  logic        hwrite,
@@ -29,7 +29,7 @@
     output logic        reg_req,
     output logic [9:0]  reg_addr,
     output logic        reg_write,
-    output logic [15:0] reg_wdata,
+    output logic [21:0] reg_wdata,
     input  logic        reg_ack,
     input  logic [31:0] reg_rdata,
     input  logic        irq_source
@@ -158,7 +158,7 @@
         if (start_request) begin
             reg_addr  <= address_word;
             reg_write <= address_write;
-            reg_wdata <= hwdata[15:0];
+            reg_wdata <= hwdata[21:0];
         end
     end
 
diff -ruN a/rtl/fmu_ctrl.sv b/rtl/fmu_ctrl.sv
--- a/rtl/fmu_ctrl.sv	2026-12-23 20:41:16.846013351 +0000
+++ b/rtl/fmu_ctrl.sv	2026-12-23 20:41:16.997615311 +0000
@@ -13,7 +13,7 @@
     input  logic        reg_req,
     input  logic [9:0]  reg_addr,
     input  logic        reg_write,
-    input  logic [15:0] reg_wdata,
+    input  logic [21:0] reg_wdata,
     output logic        reg_ack,
     output logic [31:0] reg_rdata,
     output logic        irq_source,
@@ -50,7 +50,8 @@
     output logic [2:0]  cfg_sx,
     output logic [2:0]  cfg_sy,
     output logic [15:0] cfg_gate_thr,
-    output logic [7:0]  cfg_ratio
+    output logic [7:0]  cfg_ratio,
+    output logic [21:0] cfg_dist_max
 );
 
     localparam logic [1:0]  PHASE_LOAD  = 2'd0;
@@ -61,6 +62,7 @@
     localparam logic [31:0] ID_VALUE    = 32'h464D_5531;
     localparam logic [19:0] COUNT_LAST  = 20'hF_FFFE;
     localparam int          COUNTERS    = 5;
+    localparam logic [21:0] NO_CEILING  = 22'h3F_FFFF;
 
     // word addresses
     localparam logic [9:0]  ADDR_ID          = 10'h000;
@@ -76,6 +78,7 @@
     localparam logic [9:0]  ADDR_LM_DROPPED  = 10'h00A;
     localparam logic [9:0]  ADDR_CAND_COUNT  = 10'h00B;
     localparam logic [9:0]  ADDR_MATCH_COUNT = 10'h00C;
+    localparam logic [9:0]  ADDR_DIST_MAX    = 10'h00D;
 
     logic        request;
     logic        armed;
@@ -89,6 +92,7 @@
     logic [2:0]  grid_sy;
     logic [15:0] gate_threshold;
     logic [7:0]  ratio_threshold;
+    logic [21:0] dist_max;
     logic        irq_enable;
     logic        load_done;
     logic        frame_done;
@@ -157,6 +161,7 @@
             ADDR_LM_DROPPED:  read_value = {12'd0, count[2]};
             ADDR_CAND_COUNT:  read_value = {12'd0, count[3]};
             ADDR_MATCH_COUNT: read_value = {12'd0, count[4]};
+            ADDR_DIST_MAX:    read_value = {10'd0, dist_max};
             default:          read_value = 32'd0;
         endcase
     end
@@ -192,6 +197,7 @@
             grid_sy         <= 3'd6;
             gate_threshold  <= 16'd0;
             ratio_threshold <= 8'd0;
+            dist_max        <= NO_CEILING;
             irq_enable      <= 1'b0;
         end else if (write_access) begin
             case (reg_addr)
@@ -205,6 +211,9 @@
                 ADDR_RATIO: begin
                     ratio_threshold <= reg_wdata[7:0];
                 end
+                ADDR_DIST_MAX: begin
+                    dist_max <= reg_wdata[21:0];
+                end
                 ADDR_IRQ_EN: begin
                     irq_enable <= reg_wdata[0];
                 end
@@ -224,11 +233,13 @@
             cfg_sy       <= 3'd6;
             cfg_gate_thr <= 16'd0;
             cfg_ratio    <= 8'd0;
+            cfg_dist_max <= NO_CEILING;
         end else if (enter_load) begin
             cfg_sx       <= grid_sx;
             cfg_sy       <= grid_sy;
             cfg_gate_thr <= gate_threshold;
             cfg_ratio    <= ratio_threshold;
+            cfg_dist_max <= dist_max;
         end
     end
 
diff -ruN a/rtl/fmu_final_pass.sv b/rtl/fmu_final_pass.sv
--- a/rtl/fmu_final_pass.sv	2026-12-23 20:41:16.846102648 +0000
+++ b/rtl/fmu_final_pass.sv	2026-12-23 20:41:16.999206736 +0000
@@ -8,6 +8,7 @@
     input  logic        rst_n,
 
     input  logic        final_start,
+    input  logic [21:0] cfg_dist_max,
     input  logic [8:0]  lm_total,
     output logic        final_done,
     output logic        match_inc,
@@ -144,7 +145,7 @@
 
     always_ff @(posedge clk) begin
         if (candidate_valid) begin
-            check_pass     <= candidate_pass;
+            check_pass     <= candidate_pass & (candidate_distance <= cfg_dist_max);
             check_landmark <= candidate_landmark;
             check_keypoint <= candidate_keypoint;
             check_distance <= candidate_distance;
diff -ruN a/rtl/mantella_fmu.sv b/rtl/mantella_fmu.sv
--- a/rtl/mantella_fmu.sv	2026-12-23 20:41:16.846715277 +0000
+++ b/rtl/mantella_fmu.sv	2026-12-23 20:41:16.998811455 +0000
@@ -81,12 +81,13 @@
     logic [2:0]         cfg_sy;
     logic [15:0]        cfg_gate_thr;
     logic [7:0]         cfg_ratio;
+    logic [21:0]        cfg_dist_max;
 
     // register access
     logic               reg_req;
     logic [9:0]         reg_addr;
     logic               reg_write;
-    logic [15:0]        reg_wdata;
+    logic [21:0]        reg_wdata;
     logic               reg_ack;
     logic [31:0]        reg_rdata;
     logic               irq_source;
@@ -332,7 +333,8 @@
         .cfg_sx          (cfg_sx),
         .cfg_sy          (cfg_sy),
         .cfg_gate_thr    (cfg_gate_thr),
-        .cfg_ratio       (cfg_ratio)
+        .cfg_ratio       (cfg_ratio),
+        .cfg_dist_max    (cfg_dist_max)
     );
 
     // ------------------------------------------------------------------------
@@ -579,6 +581,7 @@
         .clk             (clk),
         .rst_n           (core_rst_n),
         .final_start     (final_start),
+        .cfg_dist_max    (cfg_dist_max),
         .lm_total        (lm_total),
         .final_done      (final_done),
         .match_inc       (match_inc),
