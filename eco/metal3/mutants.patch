Release 1.3 mutants of the changed lines, chosen at run time by +mutant=N
Applied by tests/changed_mutants.py to a copy of the patched 1.3 RTL; each N is one line of eco/metal3/mutants.txt.

diff -ruN a/rtl/fmu_ctrl.sv b/rtl/fmu_ctrl.sv
--- a/rtl/fmu_ctrl.sv	2026-12-24 09:25:13.199474885 +0000
+++ b/rtl/fmu_ctrl.sv	2026-12-24 09:25:13.421460408 +0000
@@ -55,6 +55,10 @@
     output logic [21:0] cfg_dist_max
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     localparam logic [1:0]  PHASE_LOAD  = 2'd0;
     localparam logic [1:0]  PHASE_MATCH = 2'd1;
     localparam logic [1:0]  PHASE_FINAL = 2'd2;
@@ -154,7 +158,7 @@
             ADDR_CTRL:        read_value = {26'd0, instance_number, 3'd0, enable};
             ADDR_GRID:        read_value = {25'd0, grid_sy, 1'b0, grid_sx};
             ADDR_GATE_THR:    read_value = {16'd0, gate_threshold};
-            ADDR_RATIO:       read_value = {23'd0, reject_single, ratio_threshold};
+            ADDR_RATIO:       read_value = {23'd0, (mutant == 1) ? 1'b0 : (mutant == 2) ? 1'b1 : reject_single, ratio_threshold};
             ADDR_STATUS:      read_value = {26'd0, phase, 1'b0, aborting, frame_done, load_done};
             ADDR_IRQ_EN:      read_value = {31'd0, irq_enable};
             ADDR_HWCFG:       read_value = {26'd0, 6'(LANES)};
@@ -199,7 +203,7 @@
             grid_sy         <= 3'd6;
             gate_threshold  <= 16'd0;
             ratio_threshold <= 8'd0;
-            reject_single   <= 1'b0;
+            if (mutant != 7) reject_single <= 1'b0;
             dist_max        <= NO_CEILING;
             irq_enable      <= 1'b0;
         end else if (write_access) begin
@@ -213,7 +217,8 @@
                 end
                 ADDR_RATIO: begin
                     ratio_threshold <= reg_wdata[7:0];
-                    reject_single   <= reg_wdata[8];
+                    reject_single   <= (mutant == 3) ? 1'b0 : (mutant == 4) ? 1'b1 : (mutant == 5) ? reg_wdata[7]
+                                     : (mutant == 6) ? reject_single : reg_wdata[8];
                 end
                 ADDR_DIST_MAX: begin
                     dist_max <= reg_wdata[21:0];
@@ -237,14 +242,17 @@
             cfg_sy       <= 3'd6;
             cfg_gate_thr <= 16'd0;
             cfg_ratio    <= 8'd0;
-            cfg_reject_single <= 1'b0;
+            if (mutant != 12) cfg_reject_single <= 1'b0;
             cfg_dist_max <= NO_CEILING;
         end else if (enter_load) begin
             cfg_sx       <= grid_sx;
             cfg_sy       <= grid_sy;
             cfg_gate_thr <= gate_threshold;
             cfg_ratio    <= ratio_threshold;
-            cfg_reject_single <= reject_single;
+            cfg_reject_single <= (mutant == 8) ? 1'b0 : (mutant == 9) ? 1'b1 : (mutant == 10) ? ~reject_single
+                               : (mutant == 11) ? cfg_reject_single
+                               : (mutant == 18 && write_access && reg_addr == ADDR_RATIO) ? ~reject_single
+                               : reject_single;
             cfg_dist_max <= dist_max;
         end
     end
diff -ruN a/rtl/fmu_tracker.sv b/rtl/fmu_tracker.sv
--- a/rtl/fmu_tracker.sv	2026-12-24 09:25:13.197093941 +0000
+++ b/rtl/fmu_tracker.sv	2026-12-24 09:25:13.421850549 +0000
@@ -39,6 +39,10 @@
     output logic        tracker_idle
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     localparam logic [21:0] DISTANCE_NONE = 22'h3FFFFF;
 
     logic candidate;
@@ -154,7 +158,9 @@
             result_kp       <= end_kp;
             result_lm_index <= end_lm_index;
             result_slot     <= end_slot;
-            result_pass     <= ~end_none & (end_single ? ~cfg_reject_single
+            result_pass     <= ~end_none & (((mutant == 16) ? 1'b0 : (mutant == 17) ? 1'b1 : end_single)
+                                       ? ((mutant == 13) ? 1'b1 : (mutant == 14) ? 1'b0
+                                          : (mutant == 15) ? cfg_reject_single : ~cfg_reject_single)
                                                     : {end_best, 8'd0} <= 30'(cfg_ratio) * 30'(end_second));
         end
     end
