Release 3.1 mutants of the changed lines, chosen at run time by +mutant=N
Applied by tests/changed_mutants.py to a copy of the 3.1 RTL; each N is one line of eco/lowpower/mutants.txt.
A register moved back to the free clock goes through a select NAME_mutant_clock, which the gate table
check reads as the clock that the running mutant selects.

diff -ruN a/rtl/fmu_chain.sv b/rtl/fmu_chain.sv
--- a/rtl/fmu_chain.sv
+++ b/rtl/fmu_chain.sv
@@ -34,6 +34,10 @@
     output logic         own_last
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     localparam int          DEPTH       = 10;
     localparam int          STORE_DEPTH = DEPTH - 1;
     localparam logic [3:0]  FULL_CREDIT = 4'(DEPTH);
@@ -88,12 +92,16 @@
 
     fmu_clock_gate u_west_gate (
         .clk         (clk),
-        .enable      (chain_w_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 1) ? 1'b0 : (mutant == 2) ? 1'b1 : chain_w_valid),
+        .test_enable ((mutant == 3) ? 1'b0 : (mutant == 4) ? 1'b1 : scan_enable),
         .gclk        (west_clock)
     );
 
-    always_ff @(posedge west_clock) begin
+    logic west_beat_mutant_clock;
+
+    assign west_beat_mutant_clock = (mutant == 5) ? clk : west_clock;
+
+    always_ff @(posedge west_beat_mutant_clock) begin
         west_beat <= {chain_w_dest, chain_w_last, chain_w_data};
     end
 
diff -ruN a/rtl/fmu_ctrl.sv b/rtl/fmu_ctrl.sv
--- a/rtl/fmu_ctrl.sv
+++ b/rtl/fmu_ctrl.sv
@@ -56,6 +56,10 @@
     output logic [21:0] cfg_dist_max
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     localparam logic [1:0]  PHASE_LOAD  = 2'd0;
     localparam logic [1:0]  PHASE_MATCH = 2'd1;
     localparam logic [1:0]  PHASE_FINAL = 2'd2;
@@ -174,12 +178,17 @@
 
     fmu_clock_gate u_read_data_gate (
         .clk         (clk),
-        .enable      (access && !reg_write),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 10) ? 1'b0 : (mutant == 11) ? 1'b1 : (mutant == 12) ? access
+                      : (mutant == 13) ? !reg_write : access && !reg_write),
+        .test_enable ((mutant == 14) ? 1'b0 : (mutant == 15) ? 1'b1 : scan_enable),
         .gclk        (read_data_clock)
     );
 
-    always_ff @(posedge read_data_clock) begin
+    logic read_data_mutant_clock;
+
+    assign read_data_mutant_clock = (mutant == 16) ? clk : read_data_clock;
+
+    always_ff @(posedge read_data_mutant_clock) begin
         reg_rdata <= read_value;
     end
 
@@ -207,12 +216,17 @@
 
     fmu_clock_gate u_settings_gate (
         .clk         (clk),
-        .enable      (~rst_n | write_access),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 17) ? 1'b0 : (mutant == 18) ? 1'b1 : (mutant == 19) ? write_access
+                      : (mutant == 20) ? ~rst_n : ~rst_n | write_access),
+        .test_enable ((mutant == 21) ? 1'b0 : (mutant == 22) ? 1'b1 : scan_enable),
         .gclk        (settings_clock)
     );
 
-    always_ff @(posedge settings_clock) begin
+    logic settings_mutant_clock;
+
+    assign settings_mutant_clock = (mutant == 23) ? clk : settings_clock;
+
+    always_ff @(posedge settings_mutant_clock) begin
         if (!rst_n) begin
             grid_sx         <= 3'd6;
             grid_sy         <= 3'd6;
@@ -254,12 +268,17 @@
 
     fmu_clock_gate u_engine_settings_gate (
         .clk         (clk),
-        .enable      (~rst_n | enter_load),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 24) ? 1'b0 : (mutant == 25) ? 1'b1 : (mutant == 26) ? enter_load
+                      : (mutant == 27) ? ~rst_n : ~rst_n | enter_load),
+        .test_enable ((mutant == 28) ? 1'b0 : (mutant == 29) ? 1'b1 : scan_enable),
         .gclk        (engine_settings_clock)
     );
 
-    always_ff @(posedge engine_settings_clock) begin
+    logic engine_settings_mutant_clock;
+
+    assign engine_settings_mutant_clock = (mutant == 30) ? clk : engine_settings_clock;
+
+    always_ff @(posedge engine_settings_mutant_clock) begin
         if (!rst_n) begin
             cfg_sx       <= 3'd6;
             cfg_sy       <= 3'd6;
@@ -391,16 +410,27 @@
 
         fmu_clock_gate u_count_gate (
             .clk         (clk),
-            .enable      (~rst_n | load_start | (count_event[counter] & ~count_full[counter])),
-            .test_enable (scan_enable),
+            .enable      ((mutant == 31) ? 1'b0 : (mutant == 32) ? 1'b1
+                          : (mutant == 33) ? load_start | (count_event[counter] & ~count_full[counter])
+                          : (mutant == 34) ? ~rst_n | (count_event[counter] & ~count_full[counter])
+                          : (mutant == 35) ? ~rst_n | load_start | ~count_full[counter]
+                          : (mutant == 36) ? ~rst_n | load_start | count_event[counter]
+                          : (mutant == 37) ? ~rst_n | load_start | (count_event[(counter + 1) % COUNTERS]
+                                                   & ~count_full[counter])
+                          : ~rst_n | load_start | (count_event[counter] & ~count_full[counter])),
+            .test_enable ((mutant == 38) ? 1'b0 : (mutant == 39) ? 1'b1 : scan_enable),
             .gclk        (count_clock)
         );
 
         logic [19:0] value;
         logic        full;
 
-        always_ff @(posedge count_clock) begin
-            if (!rst_n || load_start) begin
+        logic count_mutant_clock;
+
+        assign count_mutant_clock = (mutant == 40) ? clk : count_clock;
+
+        always_ff @(posedge count_mutant_clock) begin
+            if (!rst_n || (load_start && mutant != 41)) begin
                 value <= 20'd0;
                 full  <= 1'b0;
             end else begin
diff -ruN a/rtl/fmu_dist_array.sv b/rtl/fmu_dist_array.sv
--- a/rtl/fmu_dist_array.sv
+++ b/rtl/fmu_dist_array.sv
@@ -41,6 +41,10 @@
     output logic               array_idle
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     localparam int PARTS   = 64 / LANES;
     localparam int GROUPS3 = LANES / 4;
     localparam int GROUPS4 = LANES / 16;
@@ -151,7 +155,11 @@
     );
 
     // The tags advance with the lanes, so they share the datapath's gate.
-    always_ff @(posedge datapath_clock) begin
+    logic tag_mutant_clock;
+
+    assign tag_mutant_clock = (mutant == 56) ? clk : datapath_clock;
+
+    always_ff @(posedge tag_mutant_clock) begin
         if (row_valid) begin
             stage1_tag <= row_tag;
         end
@@ -240,13 +248,17 @@
 
     fmu_clock_gate u_output_gate (
         .clk         (clk),
-        .enable      (stage4_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 50) ? 1'b0 : (mutant == 51) ? 1'b1 : stage4_valid),
+        .test_enable ((mutant == 52) ? 1'b0 : (mutant == 53) ? 1'b1 : scan_enable),
         .gclk        (output_clock)
     );
 
-    always_ff @(posedge output_clock) begin
-        if (stage4_tag.has_kp) begin
+    logic output_mutant_clock;
+
+    assign output_mutant_clock = (mutant == 54) ? clk : output_clock;
+
+    always_ff @(posedge output_mutant_clock) begin
+        if (stage4_tag.has_kp || mutant == 55) begin
             dist_value <= accumulator_base + row_sum;
         end
         dist_has_kp    <= stage4_tag.has_kp;
diff -ruN a/rtl/fmu_fetch.sv b/rtl/fmu_fetch.sv
--- a/rtl/fmu_fetch.sv
+++ b/rtl/fmu_fetch.sv
@@ -48,6 +48,10 @@
     output logic               fetch_idle
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     localparam int PARTS = 64 / LANES;
 
     typedef struct packed {
@@ -97,12 +101,16 @@
 
     fmu_clock_gate u_item_gate (
         .clk         (clk),
-        .enable      (take),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 60) ? 1'b0 : (mutant == 61) ? 1'b1 : take),
+        .test_enable ((mutant == 62) ? 1'b0 : (mutant == 63) ? 1'b1 : scan_enable),
         .gclk        (item_clock)
     );
 
-    always_ff @(posedge item_clock) begin
+    logic item_mutant_clock;
+
+    assign item_mutant_clock = (mutant == 64) ? clk : item_clock;
+
+    always_ff @(posedge item_mutant_clock) begin
         item <= '{has_kp:    sv_has_kp,
                   kp:        sv_kp,
                   slot:      sv_slot,
@@ -163,16 +171,24 @@
 
     fmu_clock_gate u_pending_gate (
         .clk         (clk),
-        .enable      (item_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 65) ? 1'b0 : (mutant == 66) ? 1'b1 : item_valid),
+        .test_enable ((mutant == 67) ? 1'b0 : (mutant == 68) ? 1'b1 : scan_enable),
         .gclk        (pending_clock)
     );
 
-    always_ff @(posedge clk) begin
+    logic pending_read_mutant_clock;
+
+    assign pending_read_mutant_clock = (mutant == 80) ? pending_clock : clk;
+
+    always_ff @(posedge pending_read_mutant_clock) begin
         pending_read <= read;
     end
 
-    always_ff @(posedge pending_clock) begin
+    logic pending_mutant_clock;
+
+    assign pending_mutant_clock = (mutant == 69) ? clk : pending_clock;
+
+    always_ff @(posedge pending_mutant_clock) begin
         pending_bank <= item.kp[1:0];
         pending_part <= item_part;
         pending_item <= item;
@@ -201,12 +217,16 @@
 
     fmu_clock_gate u_row_gate (
         .clk         (clk),
-        .enable      (pending_read),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 70) ? 1'b0 : (mutant == 71) ? 1'b1 : pending_read),
+        .test_enable ((mutant == 72) ? 1'b0 : (mutant == 73) ? 1'b1 : scan_enable),
         .gclk        (row_clock)
     );
 
-    always_ff @(posedge row_clock) begin
+    logic row_mutant_clock;
+
+    assign row_mutant_clock = (mutant == 74) ? clk : row_clock;
+
+    always_ff @(posedge row_mutant_clock) begin
         row <= bank_data;
     end
 
@@ -222,12 +242,16 @@
 
     fmu_clock_gate u_row_item_gate (
         .clk         (clk),
-        .enable      (pending_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 75) ? 1'b0 : (mutant == 76) ? 1'b1 : pending_valid),
+        .test_enable ((mutant == 77) ? 1'b0 : (mutant == 78) ? 1'b1 : scan_enable),
         .gclk        (row_item_clock)
     );
 
-    always_ff @(posedge row_item_clock) begin
+    logic row_item_mutant_clock;
+
+    assign row_item_mutant_clock = (mutant == 79) ? clk : row_item_clock;
+
+    always_ff @(posedge row_item_mutant_clock) begin
         row_part <= pending_part;
         row_item <= pending_item;
     end
diff -ruN a/rtl/fmu_final_pass.sv b/rtl/fmu_final_pass.sv
--- a/rtl/fmu_final_pass.sv
+++ b/rtl/fmu_final_pass.sv
@@ -30,6 +30,10 @@
     input  logic        res_ready
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     // The output register and the queue behind it hold CAPACITY records. A
     // landmark read reserves one place, so read data always has room even
     // while res_ready stays low.
@@ -80,12 +84,17 @@
 
     fmu_clock_gate u_landmark_gate (
         .clk         (clk),
-        .enable      (final_start | issue),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 85) ? 1'b0 : (mutant == 86) ? 1'b1 : (mutant == 87) ? issue
+                      : (mutant == 88) ? final_start : final_start | issue),
+        .test_enable ((mutant == 89) ? 1'b0 : (mutant == 90) ? 1'b1 : scan_enable),
         .gclk        (landmark_clock)
     );
 
-    always_ff @(posedge landmark_clock) begin
+    logic next_landmark_mutant_clock;
+
+    assign next_landmark_mutant_clock = (mutant == 91) ? clk : landmark_clock;
+
+    always_ff @(posedge next_landmark_mutant_clock) begin
         if (final_start) begin
             next_landmark <= 9'd0;
         end else begin
@@ -108,7 +117,11 @@
         end
     end
 
-    always_ff @(posedge landmark_clock) begin
+    logic lookup_mutant_clock;
+
+    assign lookup_mutant_clock = (mutant == 92) ? clk : landmark_clock;
+
+    always_ff @(posedge lookup_mutant_clock) begin
         if (issue) begin
             lookup_landmark <= next_landmark[7:0];
         end
@@ -124,12 +137,16 @@
 
     fmu_clock_gate u_candidate_gate (
         .clk         (clk),
-        .enable      (lookup_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 93) ? 1'b0 : (mutant == 94) ? 1'b1 : lookup_valid),
+        .test_enable ((mutant == 95) ? 1'b0 : (mutant == 96) ? 1'b1 : scan_enable),
         .gclk        (candidate_clock)
     );
 
-    always_ff @(posedge candidate_clock) begin
+    logic candidate_mutant_clock;
+
+    assign candidate_mutant_clock = (mutant == 97) ? clk : candidate_clock;
+
+    always_ff @(posedge candidate_mutant_clock) begin
         candidate_landmark <= lookup_landmark;
         candidate_pass     <= lm_result_rdata[1];
         candidate_keypoint <= lm_result_rdata[10:2];
@@ -164,12 +181,16 @@
 
     fmu_clock_gate u_check_gate (
         .clk         (clk),
-        .enable      (candidate_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 98) ? 1'b0 : (mutant == 99) ? 1'b1 : candidate_valid),
+        .test_enable ((mutant == 100) ? 1'b0 : (mutant == 101) ? 1'b1 : scan_enable),
         .gclk        (check_clock)
     );
 
-    always_ff @(posedge check_clock) begin
+    logic check_mutant_clock;
+
+    assign check_mutant_clock = (mutant == 102) ? clk : check_clock;
+
+    always_ff @(posedge check_mutant_clock) begin
         check_pass     <= candidate_pass & (candidate_distance <= cfg_dist_max);
         check_landmark <= candidate_landmark;
         check_keypoint <= candidate_keypoint;
@@ -271,14 +292,21 @@
 
         fmu_clock_gate u_entry_gate (
             .clk         (clk),
-            .enable      (queue_push & (queue_write == 2'(e))),
-            .test_enable (scan_enable),
+            .enable      ((mutant == 103) ? 1'b0 : (mutant == 104) ? 1'b1
+                          : (mutant == 105) ? queue_write == 2'(e) : (mutant == 106) ? queue_push
+                          : (mutant == 107) ? queue_push & (queue_write == 2'(e + 1))
+                          : queue_push & (queue_write == 2'(e))),
+            .test_enable ((mutant == 108) ? 1'b0 : (mutant == 109) ? 1'b1 : scan_enable),
             .gclk        (entry_clock)
         );
 
         record_t entry;
 
-        always_ff @(posedge entry_clock) begin
+        logic entry_mutant_clock;
+
+        assign entry_mutant_clock = (mutant == 110) ? clk : entry_clock;
+
+        always_ff @(posedge entry_mutant_clock) begin
             entry <= push_record;
         end
 
@@ -289,12 +317,16 @@
 
     fmu_clock_gate u_head_gate (
         .clk         (clk),
-        .enable      (head_load),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 111) ? 1'b0 : (mutant == 112) ? 1'b1 : head_load),
+        .test_enable ((mutant == 113) ? 1'b0 : (mutant == 114) ? 1'b1 : scan_enable),
         .gclk        (head_clock)
     );
 
-    always_ff @(posedge head_clock) begin
+    logic head_mutant_clock;
+
+    assign head_mutant_clock = (mutant == 115) ? clk : head_clock;
+
+    always_ff @(posedge head_mutant_clock) begin
         head <= queue_empty ? push_record : queue[queue_read];
     end
 
diff -ruN a/rtl/fmu_gate.sv b/rtl/fmu_gate.sv
--- a/rtl/fmu_gate.sv
+++ b/rtl/fmu_gate.sv
@@ -48,6 +48,10 @@
     output logic        gate_idle
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     // Items carry a kind through every stage: cells, a row range or a
     // position word (DATA), the end of a landmark (END), or the frame-end
     // token (FRAME).
@@ -79,8 +83,13 @@
 
         fmu_clock_gate u_landmark_gate (
             .clk         (clk),
-            .enable      (accept & ~lm_frame_end & (lm_slot == 2'(s))),
-            .test_enable (scan_enable),
+            .enable      ((mutant == 120) ? 1'b0 : (mutant == 121) ? 1'b1
+                          : (mutant == 122) ? ~lm_frame_end & (lm_slot == 2'(s))
+                          : (mutant == 123) ? accept & (lm_slot == 2'(s))
+                          : (mutant == 124) ? accept & ~lm_frame_end
+                          : (mutant == 125) ? accept & ~lm_frame_end & (lm_slot == 2'((s + 1) % 3))
+                          : accept & ~lm_frame_end & (lm_slot == 2'(s))),
+            .test_enable ((mutant == 126) ? 1'b0 : (mutant == 127) ? 1'b1 : scan_enable),
             .gclk        (landmark_clock)
         );
 
@@ -91,7 +100,11 @@
         logic [15:0] c;
         logic [7:0]  index;
 
-        always_ff @(posedge landmark_clock) begin
+        logic slot_mutant_clock;
+
+        assign slot_mutant_clock = (mutant == 128) ? clk : landmark_clock;
+
+        always_ff @(posedge slot_mutant_clock) begin
             u     <= lm_u;
             v     <= lm_v;
             a     <= lm_a;
@@ -137,12 +150,16 @@
 
     fmu_clock_gate u_edge_gate (
         .clk         (clk),
-        .enable      (accept),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 129) ? 1'b0 : (mutant == 130) ? 1'b1 : accept),
+        .test_enable ((mutant == 131) ? 1'b0 : (mutant == 132) ? 1'b1 : scan_enable),
         .gclk        (edge_clock)
     );
 
-    always_ff @(posedge edge_clock) begin
+    logic edge_mutant_clock;
+
+    assign edge_mutant_clock = (mutant == 133) ? clk : edge_clock;
+
+    always_ff @(posedge edge_mutant_clock) begin
         edge_kind       <= lm_frame_end ? ITEM_FRAME : ITEM_DATA;
         edge_slot       <= lm_slot;
         column_low_sum  <= $signed({lm_u[16], lm_u}) - $signed({7'd0, lm_hw_x});
@@ -206,12 +223,16 @@
 
     fmu_clock_gate u_box_gate (
         .clk         (clk),
-        .enable      (edge_take),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 134) ? 1'b0 : (mutant == 135) ? 1'b1 : edge_take),
+        .test_enable ((mutant == 136) ? 1'b0 : (mutant == 137) ? 1'b1 : scan_enable),
         .gclk        (box_clock)
     );
 
-    always_ff @(posedge box_clock) begin
+    logic box_mutant_clock;
+
+    assign box_mutant_clock = (mutant == 138) ? clk : box_clock;
+
+    always_ff @(posedge box_mutant_clock) begin
         box_kind        <= (edge_kind == ITEM_DATA && box_outside) ? ITEM_END : edge_kind;
         box_slot        <= edge_slot;
         box_column_low  <= column_low_clipped;
@@ -263,12 +284,18 @@
 
     fmu_clock_gate u_walker_gate (
         .clk         (clk),
-        .enable      (box_take | walker_issue),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 139) ? 1'b0 : (mutant == 140) ? 1'b1
+                      : (mutant == 141) ? walker_issue : (mutant == 142) ? box_take
+                      : box_take | walker_issue),
+        .test_enable ((mutant == 143) ? 1'b0 : (mutant == 144) ? 1'b1 : scan_enable),
         .gclk        (walker_clock)
     );
 
-    always_ff @(posedge walker_clock) begin
+    logic walker_mutant_clock;
+
+    assign walker_mutant_clock = (mutant == 145) ? clk : walker_clock;
+
+    always_ff @(posedge walker_mutant_clock) begin
         if (box_take) begin
             walker_kind        <= box_kind;
             walker_slot        <= box_slot;
@@ -343,12 +370,16 @@
 
     fmu_clock_gate u_index_data_gate (
         .clk         (clk),
-        .enable      (index_read_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 146) ? 1'b0 : (mutant == 147) ? 1'b1 : index_read_valid),
+        .test_enable ((mutant == 148) ? 1'b0 : (mutant == 149) ? 1'b1 : scan_enable),
         .gclk        (index_data_clock)
     );
 
-    always_ff @(posedge index_data_clock) begin
+    logic index_data_mutant_clock;
+
+    assign index_data_mutant_clock = (mutant == 150) ? clk : index_data_clock;
+
+    always_ff @(posedge index_data_mutant_clock) begin
         index_data_tag <= index_read_tag;
         cell_first     <= cell_index_rdata[8:0];
         cell_count     <= cell_index_rdata[18:9];
@@ -380,12 +411,16 @@
 
     fmu_clock_gate u_run_gate (
         .clk         (clk),
-        .enable      (cell_item),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 151) ? 1'b0 : (mutant == 152) ? 1'b1 : cell_item),
+        .test_enable ((mutant == 153) ? 1'b0 : (mutant == 154) ? 1'b1 : scan_enable),
         .gclk        (run_clock)
     );
 
-    always_ff @(posedge run_clock) begin
+    logic run_mutant_clock;
+
+    assign run_mutant_clock = (mutant == 155) ? clk : run_clock;
+
+    always_ff @(posedge run_mutant_clock) begin
         run_occupied <= merged_occupied;
         run_first    <= merged_first;
         run_last     <= merged_last;
@@ -456,14 +491,21 @@
 
         fmu_clock_gate u_entry_gate (
             .clk         (clk),
-            .enable      (range_push & (range_write == 2'(e))),
-            .test_enable (scan_enable),
+            .enable      ((mutant == 156) ? 1'b0 : (mutant == 157) ? 1'b1
+                          : (mutant == 158) ? range_write == 2'(e) : (mutant == 159) ? range_push
+                          : (mutant == 160) ? range_push & (range_write == 2'(e + 1))
+                          : range_push & (range_write == 2'(e))),
+            .test_enable ((mutant == 161) ? 1'b0 : (mutant == 162) ? 1'b1 : scan_enable),
             .gclk        (entry_clock)
         );
 
         range_t entry;
 
-        always_ff @(posedge entry_clock) begin
+        logic entry_mutant_clock;
+
+        assign entry_mutant_clock = (mutant == 163) ? clk : entry_clock;
+
+        always_ff @(posedge entry_mutant_clock) begin
             entry <= range_entry;
         end
 
@@ -509,12 +551,20 @@
 
     fmu_clock_gate u_cursor_gate (
         .clk         (clk),
-        .enable      (range_pop | cursor_to_end | cursor_issue),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 164) ? 1'b0 : (mutant == 165) ? 1'b1
+                      : (mutant == 166) ? cursor_to_end | cursor_issue
+                      : (mutant == 167) ? range_pop | cursor_issue
+                      : (mutant == 168) ? range_pop | cursor_to_end
+                      : range_pop | cursor_to_end | cursor_issue),
+        .test_enable ((mutant == 169) ? 1'b0 : (mutant == 170) ? 1'b1 : scan_enable),
         .gclk        (cursor_clock)
     );
 
-    always_ff @(posedge cursor_clock) begin
+    logic cursor_mutant_clock;
+
+    assign cursor_mutant_clock = (mutant == 171) ? clk : cursor_clock;
+
+    always_ff @(posedge cursor_mutant_clock) begin
         if (range_pop) begin
             cursor_kind          <= range_head.kind;
             cursor_slot          <= range_head.slot;
@@ -596,12 +646,16 @@
 
     fmu_clock_gate u_position_gate (
         .clk         (clk),
-        .enable      (read_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 172) ? 1'b0 : (mutant == 173) ? 1'b1 : read_valid),
+        .test_enable ((mutant == 174) ? 1'b0 : (mutant == 175) ? 1'b1 : scan_enable),
         .gclk        (position_clock)
     );
 
-    always_ff @(posedge position_clock) begin
+    logic position_mutant_clock;
+
+    assign position_mutant_clock = (mutant == 176) ? clk : position_clock;
+
+    always_ff @(posedge position_mutant_clock) begin
         position_tag <= '{kind:      read_tag.kind,
                           slot:      read_tag.slot,
                           word:      read_tag.word,
@@ -638,16 +692,25 @@
     logic stage_enable;
     logic test_clock;
 
-    assign stage_enable = position_valid | test_valid[1] | test_valid[2] | test_valid[3] | test_valid[4];
+    assign stage_enable = (mutant == 179) ? test_valid[1] | test_valid[2] | test_valid[3] | test_valid[4]
+                        : (mutant == 180) ? position_valid | test_valid[2] | test_valid[3] | test_valid[4]
+                        : (mutant == 181) ? position_valid | test_valid[1] | test_valid[3] | test_valid[4]
+                        : (mutant == 182) ? position_valid | test_valid[1] | test_valid[2] | test_valid[4]
+                        : (mutant == 183) ? position_valid | test_valid[1] | test_valid[2] | test_valid[3]
+                        : position_valid | test_valid[1] | test_valid[2] | test_valid[3] | test_valid[4];
 
     fmu_clock_gate u_test_gate (
         .clk         (clk),
-        .enable      (stage_enable),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 177) ? 1'b0 : (mutant == 178) ? 1'b1 : stage_enable),
+        .test_enable ((mutant == 184) ? 1'b0 : (mutant == 185) ? 1'b1 : scan_enable),
         .gclk        (test_clock)
     );
 
-    always_ff @(posedge test_clock) begin
+    logic stage_tag_mutant_clock;
+
+    assign stage_tag_mutant_clock = (mutant == 186) ? clk : test_clock;
+
+    always_ff @(posedge stage_tag_mutant_clock) begin
         if (position_valid) begin
             test_tag[1] <= position_tag;
         end
@@ -670,12 +733,16 @@
 
     fmu_clock_gate u_terms_gate (
         .clk         (clk),
-        .enable      (test_valid[1]),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 189) ? 1'b0 : (mutant == 190) ? 1'b1 : test_valid[1]),
+        .test_enable ((mutant == 191) ? 1'b0 : (mutant == 192) ? 1'b1 : scan_enable),
         .gclk        (terms_clock)
     );
 
-    always_ff @(posedge terms_clock) begin
+    logic terms_mutant_clock;
+
+    assign terms_mutant_clock = (mutant == 193) ? clk : terms_clock;
+
+    always_ff @(posedge terms_mutant_clock) begin
         test_a <= landmark_a[test_entry];
         test_b <= landmark_b[test_entry];
         test_c <= landmark_c[test_entry];
@@ -685,8 +752,12 @@
     logic low_pass;
     logic high_pass;
 
+    logic low_test_mutant_clock;
+
+    assign low_test_mutant_clock = (mutant == 187) ? clk : test_clock;
+
     fmu_mahalanobis u_low_test (
-        .clk       (test_clock),
+        .clk       (low_test_mutant_clock),
         .x         (low_x),
         .y         (low_y),
         .u         (position_u),
@@ -698,8 +769,12 @@
         .pass      (low_pass)
     );
 
+    logic high_test_mutant_clock;
+
+    assign high_test_mutant_clock = (mutant == 188) ? clk : test_clock;
+
     fmu_mahalanobis u_high_test (
-        .clk       (test_clock),
+        .clk       (high_test_mutant_clock),
         .x         (high_x),
         .y         (high_y),
         .u         (position_u),
@@ -820,14 +895,22 @@
 
         fmu_clock_gate u_entry_gate (
             .clk         (clk),
-            .enable      (survivor_push & (survivor_write == 4'(e))),
-            .test_enable (scan_enable),
+            .enable      ((mutant == 194) ? 1'b0 : (mutant == 195) ? 1'b1
+                          : (mutant == 196) ? survivor_write == 4'(e)
+                          : (mutant == 197) ? survivor_push
+                          : (mutant == 198) ? survivor_push & (survivor_write == 4'(e + 1))
+                          : survivor_push & (survivor_write == 4'(e))),
+            .test_enable ((mutant == 199) ? 1'b0 : (mutant == 200) ? 1'b1 : scan_enable),
             .gclk        (entry_clock)
         );
 
         survivor_t entry;
 
-        always_ff @(posedge entry_clock) begin
+        logic entry_mutant_clock;
+
+        assign entry_mutant_clock = (mutant == 201) ? clk : entry_clock;
+
+        always_ff @(posedge entry_mutant_clock) begin
             entry <= survivor_entry;
         end
 
diff -ruN a/rtl/fmu_kp_loader.sv b/rtl/fmu_kp_loader.sv
--- a/rtl/fmu_kp_loader.sv
+++ b/rtl/fmu_kp_loader.sv
@@ -58,6 +58,10 @@
     output logic         drained
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     localparam logic [1:0] PHASE_LOAD  = 2'd0;
     localparam logic [9:0] NUMBER_FULL = 10'd512;
 
@@ -204,7 +208,11 @@
     // without a beat stays invalid, and a held entry is never opened. A beat
     // can reach the front entry only from the back entry or while the
     // registered ready is high, so the front gate stays shut otherwise.
-    assign front_open = (!front_valid || consume) && (kp_ready || back_valid);
+    assign front_open = (mutant == 210) ? !front_valid || consume
+                      : (mutant == 211) ? (!front_valid || consume) && back_valid
+                      : (mutant == 212) ? (!front_valid || consume) && kp_ready
+                      : (mutant == 213) ? kp_ready || back_valid
+                      : (!front_valid || consume) && (kp_ready || back_valid);
     assign back_open  = front_valid && !consume && !back_valid;
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/fmu_tracker.sv b/rtl/fmu_tracker.sv
--- a/rtl/fmu_tracker.sv
+++ b/rtl/fmu_tracker.sv
@@ -40,6 +40,10 @@
     output logic        tracker_idle
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     localparam logic [21:0] DISTANCE_NONE = 22'h3FFFFF;
 
     logic candidate;
@@ -86,12 +90,19 @@
 
     fmu_clock_gate u_best_gate (
         .clk         (clk),
-        .enable      (~rst_n | landmark_end | candidate),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 220) ? 1'b0 : (mutant == 221) ? 1'b1
+                      : (mutant == 222) ? landmark_end | candidate
+                      : (mutant == 223) ? ~rst_n | candidate
+                      : (mutant == 224) ? ~rst_n | landmark_end : ~rst_n | landmark_end | candidate),
+        .test_enable ((mutant == 225) ? 1'b0 : (mutant == 226) ? 1'b1 : scan_enable),
         .gclk        (best_clock)
     );
 
-    always_ff @(posedge best_clock) begin
+    logic best_mutant_clock;
+
+    assign best_mutant_clock = (mutant == 227) ? clk : best_clock;
+
+    always_ff @(posedge best_mutant_clock) begin
         if (!rst_n || landmark_end) begin
             best_distance   <= DISTANCE_NONE;
             second_distance <= DISTANCE_NONE;
@@ -127,12 +138,16 @@
 
     fmu_clock_gate u_end_gate (
         .clk         (clk),
-        .enable      (dist_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 228) ? 1'b0 : (mutant == 229) ? 1'b1 : dist_valid),
+        .test_enable ((mutant == 230) ? 1'b0 : (mutant == 231) ? 1'b1 : scan_enable),
         .gclk        (end_clock)
     );
 
-    always_ff @(posedge end_clock) begin
+    logic end_mutant_clock;
+
+    assign end_mutant_clock = (mutant == 232) ? clk : end_clock;
+
+    always_ff @(posedge end_mutant_clock) begin
         end_frame    <= dist_frame_end;
         end_best     <= best_next;
         end_second   <= second_next;
@@ -169,12 +184,16 @@
 
     fmu_clock_gate u_result_gate (
         .clk         (clk),
-        .enable      (end_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 233) ? 1'b0 : (mutant == 234) ? 1'b1 : end_valid),
+        .test_enable ((mutant == 235) ? 1'b0 : (mutant == 236) ? 1'b1 : scan_enable),
         .gclk        (result_clock)
     );
 
-    always_ff @(posedge result_clock) begin
+    logic result_mutant_clock;
+
+    assign result_mutant_clock = (mutant == 237) ? clk : result_clock;
+
+    always_ff @(posedge result_mutant_clock) begin
         result_frame    <= end_frame;
         result_best     <= end_best;
         result_second   <= end_second;
@@ -252,12 +271,16 @@
 
     fmu_clock_gate u_read_gate (
         .clk         (clk),
-        .enable      (candidate),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 238) ? 1'b0 : (mutant == 239) ? 1'b1 : candidate),
+        .test_enable ((mutant == 240) ? 1'b0 : (mutant == 241) ? 1'b1 : scan_enable),
         .gclk        (read_clock)
     );
 
-    always_ff @(posedge read_clock) begin
+    logic read_mutant_clock;
+
+    assign read_mutant_clock = (mutant == 242) ? clk : read_clock;
+
+    always_ff @(posedge read_mutant_clock) begin
         read_kp       <= dist_kp;
         read_lm_index <= dist_lm_index;
         read_distance <= dist_value;
@@ -272,12 +295,16 @@
 
     fmu_clock_gate u_merge_gate (
         .clk         (clk),
-        .enable      (read_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 243) ? 1'b0 : (mutant == 244) ? 1'b1 : read_valid),
+        .test_enable ((mutant == 245) ? 1'b0 : (mutant == 246) ? 1'b1 : scan_enable),
         .gclk        (merge_clock)
     );
 
-    always_ff @(posedge merge_clock) begin
+    logic merge_mutant_clock;
+
+    assign merge_mutant_clock = (mutant == 247) ? clk : merge_clock;
+
+    always_ff @(posedge merge_mutant_clock) begin
         merge_kp           <= read_kp;
         merge_lm_index     <= read_lm_index;
         merge_distance     <= read_distance;
@@ -311,12 +338,16 @@
 
     fmu_clock_gate u_write_gate (
         .clk         (clk),
-        .enable      (merge_valid),
-        .test_enable (scan_enable),
+        .enable      ((mutant == 248) ? 1'b0 : (mutant == 249) ? 1'b1 : merge_valid),
+        .test_enable ((mutant == 250) ? 1'b0 : (mutant == 251) ? 1'b1 : scan_enable),
         .gclk        (write_clock)
     );
 
-    always_ff @(posedge write_clock) begin
+    logic write_mutant_clock;
+
+    assign write_mutant_clock = (mutant == 252) ? clk : write_clock;
+
+    always_ff @(posedge write_mutant_clock) begin
         write_addr <= merge_kp[8:1];
         write_word <= merged_word;
     end
diff -ruN a/rtl/mantella_fmu.sv b/rtl/mantella_fmu.sv
--- a/rtl/mantella_fmu.sv
+++ b/rtl/mantella_fmu.sv
@@ -59,6 +59,10 @@
     output logic [15:0]  scan_out
 );
 
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
+
     localparam logic [1:0] PHASE_LOAD  = 2'd0;
     localparam logic [1:0] PHASE_MATCH = 2'd1;
     localparam logic [1:0] PHASE_FINAL = 2'd2;
@@ -302,7 +306,7 @@
     ) u_ctrl (
         .clk             (clk),
         .rst_n           (core_rst_n),
-        .scan_enable     (scan_en),
+        .scan_enable     ((mutant == 260) ? 1'b0 : (mutant == 261) ? test_enable : scan_en),
         .reg_req         (reg_req),
         .reg_addr        (reg_addr),
         .reg_write       (reg_write),
@@ -348,7 +352,7 @@
         .clk            (clk),
         .rst_n          (core_rst_n),
         .test_enable    (test_enable),
-        .scan_enable    (scan_en),
+        .scan_enable    ((mutant == 262) ? 1'b0 : (mutant == 263) ? test_enable : scan_en),
         .cfg_enable     (cfg_enable),
         .cfg_instance   (cfg_instance),
         .chain_w_data   (chain_w_data),
@@ -454,7 +458,7 @@
     fmu_gate u_gate (
         .clk              (clk),
         .rst_n            (core_rst_n),
-        .scan_enable      (scan_en),
+        .scan_enable      ((mutant == 264) ? 1'b0 : (mutant == 265) ? test_enable : scan_en),
         .cfg_sx           (cfg_sx),
         .cfg_sy           (cfg_sy),
         .cfg_gate_thr     (cfg_gate_thr),
@@ -492,7 +496,7 @@
     ) u_fetch (
         .clk              (clk),
         .rst_n            (core_rst_n),
-        .scan_enable      (scan_en),
+        .scan_enable      ((mutant == 266) ? 1'b0 : (mutant == 267) ? test_enable : scan_en),
         .sv_valid         (sv_valid),
         .sv_ready         (sv_ready),
         .sv_kp            (sv_kp),
@@ -531,7 +535,7 @@
         .clk            (clk),
         .rst_n          (core_rst_n),
         .test_enable    (test_enable),
-        .scan_enable    (scan_en),
+        .scan_enable    ((mutant == 268) ? 1'b0 : (mutant == 269) ? test_enable : scan_en),
         .q_we           (q_we),
         .q_slot         (q_slot),
         .q_beat         (q_beat),
@@ -559,7 +563,7 @@
     fmu_tracker u_tracker (
         .clk             (clk),
         .rst_n           (core_rst_n),
-        .scan_enable     (scan_en),
+        .scan_enable     ((mutant == 270) ? 1'b0 : (mutant == 271) ? test_enable : scan_en),
         .cfg_ratio       (cfg_ratio),
         .cfg_reject_single (cfg_reject_single),
         .dist_valid      (dist_valid),
@@ -589,7 +593,7 @@
     fmu_final_pass u_final_pass (
         .clk             (clk),
         .rst_n           (core_rst_n),
-        .scan_enable     (scan_en),
+        .scan_enable     ((mutant == 272) ? 1'b0 : (mutant == 273) ? test_enable : scan_en),
         .final_start     (final_start),
         .cfg_dist_max    (cfg_dist_max),
         .lm_total        (lm_total),
