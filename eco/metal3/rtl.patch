Release 1.3 single-candidate reject (RATIO.REJECT_SINGLE), RTL change
Applied by make after the patches of release 1.1 to a copy of rtl/; the frozen sources stay as released in 1.0.

diff -ruN a/rtl/fmu_ctrl.sv b/rtl/fmu_ctrl.sv
--- a/rtl/fmu_ctrl.sv	2026-12-24 06:59:59.954538424 +0000
+++ b/rtl/fmu_ctrl.sv	2026-12-24 07:00:04.108884863 +0000
@@ -51,6 +51,7 @@
     output logic [2:0]  cfg_sy,
     output logic [15:0] cfg_gate_thr,
     output logic [7:0]  cfg_ratio,
+    output logic        cfg_reject_single,
     output logic [21:0] cfg_dist_max
 );
 
@@ -92,6 +93,7 @@
     logic [2:0]  grid_sy;
     logic [15:0] gate_threshold;
     logic [7:0]  ratio_threshold;
+    logic        reject_single;
     logic [21:0] dist_max;
     logic        irq_enable;
     logic        load_done;
@@ -152,7 +154,7 @@
             ADDR_CTRL:        read_value = {26'd0, instance_number, 3'd0, enable};
             ADDR_GRID:        read_value = {25'd0, grid_sy, 1'b0, grid_sx};
             ADDR_GATE_THR:    read_value = {16'd0, gate_threshold};
-            ADDR_RATIO:       read_value = {24'd0, ratio_threshold};
+            ADDR_RATIO:       read_value = {23'd0, reject_single, ratio_threshold};
             ADDR_STATUS:      read_value = {26'd0, phase, 1'b0, aborting, frame_done, load_done};
             ADDR_IRQ_EN:      read_value = {31'd0, irq_enable};
             ADDR_HWCFG:       read_value = {26'd0, 6'(LANES)};
@@ -197,6 +199,7 @@
             grid_sy         <= 3'd6;
             gate_threshold  <= 16'd0;
             ratio_threshold <= 8'd0;
+            reject_single   <= 1'b0;
             dist_max        <= NO_CEILING;
             irq_enable      <= 1'b0;
         end else if (write_access) begin
@@ -210,6 +213,7 @@
                 end
                 ADDR_RATIO: begin
                     ratio_threshold <= reg_wdata[7:0];
+                    reject_single   <= reg_wdata[8];
                 end
                 ADDR_DIST_MAX: begin
                     dist_max <= reg_wdata[21:0];
@@ -233,12 +237,14 @@
             cfg_sy       <= 3'd6;
             cfg_gate_thr <= 16'd0;
             cfg_ratio    <= 8'd0;
+            cfg_reject_single <= 1'b0;
             cfg_dist_max <= NO_CEILING;
         end else if (enter_load) begin
             cfg_sx       <= grid_sx;
             cfg_sy       <= grid_sy;
             cfg_gate_thr <= gate_threshold;
             cfg_ratio    <= ratio_threshold;
+            cfg_reject_single <= reject_single;
             cfg_dist_max <= dist_max;
         end
     end
diff -ruN a/rtl/fmu_tracker.sv b/rtl/fmu_tracker.sv
--- a/rtl/fmu_tracker.sv	2026-12-24 06:59:59.951913272 +0000
+++ b/rtl/fmu_tracker.sv	2026-12-24 07:00:04.109411661 +0000
@@ -7,6 +7,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic [7:0]  cfg_ratio,
+    input  logic        cfg_reject_single,
 
     // distances from the array
     input  logic        dist_valid,
@@ -153,7 +154,8 @@
             result_kp       <= end_kp;
             result_lm_index <= end_lm_index;
             result_slot     <= end_slot;
-            result_pass     <= ~end_none & (end_single | ({end_best, 8'd0} <= 30'(cfg_ratio) * 30'(end_second)));
+            result_pass     <= ~end_none & (end_single ? ~cfg_reject_single
+                                                    : {end_best, 8'd0} <= 30'(cfg_ratio) * 30'(end_second));
         end
     end
 
diff -ruN a/rtl/mantella_fmu.sv b/rtl/mantella_fmu.sv
--- a/rtl/mantella_fmu.sv	2026-12-24 06:59:59.955048310 +0000
+++ b/rtl/mantella_fmu.sv	2026-12-24 07:00:07.918242613 +0000
@@ -81,6 +81,7 @@
     logic [2:0]         cfg_sy;
     logic [15:0]        cfg_gate_thr;
     logic [7:0]         cfg_ratio;
+    logic               cfg_reject_single;
     logic [21:0]        cfg_dist_max;
 
     // register access
@@ -334,6 +335,7 @@
         .cfg_sy          (cfg_sy),
         .cfg_gate_thr    (cfg_gate_thr),
         .cfg_ratio       (cfg_ratio),
+        .cfg_reject_single (cfg_reject_single),
         .cfg_dist_max    (cfg_dist_max)
     );
 
@@ -553,6 +555,7 @@
         .clk             (clk),
         .rst_n           (core_rst_n),
         .cfg_ratio       (cfg_ratio),
+        .cfg_reject_single (cfg_reject_single),
         .dist_valid      (dist_valid),
         .dist_value      (dist_value),
         .dist_has_kp     (dist_has_kp),
