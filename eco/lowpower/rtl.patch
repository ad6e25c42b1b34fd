Release 3.1 register clock gates, RTL change
Applied by make to a copy of the 2.0 sources; the 2.0 sources stay as released.

diff -ruN a/rtl/fmu_chain.sv b/rtl/fmu_chain.sv
--- a/rtl/fmu_chain.sv
+++ b/rtl/fmu_chain.sv
@@ -7,6 +7,7 @@
     input  logic         clk,
     input  logic         rst_n,
     input  logic         test_enable,
+    input  logic         scan_enable,
 
     // configuration
     input  logic         cfg_enable,
@@ -81,7 +82,18 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // A beat is taken only with its valid, since nothing reads the register
+    // without it.
+    logic west_clock;
+
+    fmu_clock_gate u_west_gate (
+        .clk         (clk),
+        .enable      (chain_w_valid),
+        .test_enable (scan_enable),
+        .gclk        (west_clock)
+    );
+
+    always_ff @(posedge west_clock) begin
         west_beat <= {chain_w_dest, chain_w_last, chain_w_data};
     end
 
diff -ruN a/rtl/fmu_ctrl.sv b/rtl/fmu_ctrl.sv
--- a/rtl/fmu_ctrl.sv
+++ b/rtl/fmu_ctrl.sv
@@ -8,6 +8,7 @@
 ) (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_enable,
 
     // register access from the fabric side
     input  logic        reg_req,
@@ -169,10 +170,17 @@
     end
 
     // held until the next access
-    always_ff @(posedge clk) begin
-        if (access && !reg_write) begin
-            reg_rdata <= read_value;
-        end
+    logic read_data_clock;
+
+    fmu_clock_gate u_read_data_gate (
+        .clk         (clk),
+        .enable      (access && !reg_write),
+        .test_enable (scan_enable),
+        .gclk        (read_data_clock)
+    );
+
+    always_ff @(posedge read_data_clock) begin
+        reg_rdata <= read_value;
     end
 
     // ------------------------------------------------------------------------
@@ -193,7 +201,18 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // The reset writes these registers as well as the bus, so it opens their
+    // gate too.
+    logic settings_clock;
+
+    fmu_clock_gate u_settings_gate (
+        .clk         (clk),
+        .enable      (~rst_n | write_access),
+        .test_enable (scan_enable),
+        .gclk        (settings_clock)
+    );
+
+    always_ff @(posedge settings_clock) begin
         if (!rst_n) begin
             grid_sx         <= 3'd6;
             grid_sy         <= 3'd6;
@@ -231,7 +250,16 @@
     assign cfg_instance = instance_number;
 
     // engine copies, taken on Load entry
-    always_ff @(posedge clk) begin
+    logic engine_settings_clock;
+
+    fmu_clock_gate u_engine_settings_gate (
+        .clk         (clk),
+        .enable      (~rst_n | enter_load),
+        .test_enable (scan_enable),
+        .gclk        (engine_settings_clock)
+    );
+
+    always_ff @(posedge engine_settings_clock) begin
         if (!rst_n) begin
             cfg_sx       <= 3'd6;
             cfg_sy       <= 3'd6;
@@ -359,15 +387,30 @@
     end
 
     for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
-        always_ff @(posedge clk) begin
+        logic count_clock;
+
+        fmu_clock_gate u_count_gate (
+            .clk         (clk),
+            .enable      (~rst_n | load_start | (count_event[counter] & ~count_full[counter])),
+            .test_enable (scan_enable),
+            .gclk        (count_clock)
+        );
+
+        logic [19:0] value;
+        logic        full;
+
+        always_ff @(posedge count_clock) begin
             if (!rst_n || load_start) begin
-                count[counter]      <= 20'd0;
-                count_full[counter] <= 1'b0;
-            end else if (count_event[counter] && !count_full[counter]) begin
-                count[counter]      <= count[counter] + 20'd1;
-                count_full[counter] <= (count[counter] == COUNT_LAST);
+                value <= 20'd0;
+                full  <= 1'b0;
+            end else begin
+                value <= value + 20'd1;
+                full  <= (value == COUNT_LAST);
             end
         end
+
+        assign count[counter]      = value;
+        assign count_full[counter] = full;
     end
 
 endmodule
diff -ruN a/rtl/fmu_dist_array.sv b/rtl/fmu_dist_array.sv
--- a/rtl/fmu_dist_array.sv
+++ b/rtl/fmu_dist_array.sv
@@ -9,6 +9,7 @@
     input  logic               clk,
     input  logic               rst_n,
     input  logic               test_enable,
+    input  logic               scan_enable,
 
     // query load
     input  logic               q_we,
@@ -132,21 +133,6 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (row_valid) begin
-            stage1_tag <= row_tag;
-        end
-        if (stage1_valid) begin
-            stage2_tag <= stage1_tag;
-        end
-        if (stage2_valid) begin
-            stage3_tag <= stage2_tag;
-        end
-        if (stage3_valid) begin
-            stage4_tag <= stage3_tag;
-        end
-    end
-
     // ========================================================================
     // Lanes and adder tree
     // ========================================================================
@@ -164,6 +150,22 @@
         .gclk        (datapath_clock)
     );
 
+    // The tags advance with the lanes, so they share the datapath's gate.
+    always_ff @(posedge datapath_clock) begin
+        if (row_valid) begin
+            stage1_tag <= row_tag;
+        end
+        if (stage1_valid) begin
+            stage2_tag <= stage1_tag;
+        end
+        if (stage2_valid) begin
+            stage3_tag <= stage2_tag;
+        end
+        if (stage3_valid) begin
+            stage4_tag <= stage3_tag;
+        end
+    end
+
     // lanes
     logic [15:0] square [LANES];
     logic [1:0]  part_index;
@@ -221,11 +223,6 @@
     assign stage4_last      = stage4_tag.part == 2'(PARTS - 1);
     assign accumulator_base = stage4_first ? 22'd0 : dist_value;
 
-    always_ff @(posedge clk) begin
-        if (stage4_valid && stage4_tag.has_kp) begin
-            dist_value <= accumulator_base + row_sum;
-        end
-    end
 
     // ========================================================================
     // Output
@@ -239,15 +236,25 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (stage4_valid) begin
-            dist_has_kp    <= stage4_tag.has_kp;
-            dist_kp        <= stage4_tag.kp;
-            dist_slot      <= stage4_tag.slot;
-            dist_lm_index  <= stage4_tag.lm_index;
-            dist_lm_end    <= stage4_tag.lm_end;
-            dist_frame_end <= stage4_tag.frame_end;
+    logic output_clock;
+
+    fmu_clock_gate u_output_gate (
+        .clk         (clk),
+        .enable      (stage4_valid),
+        .test_enable (scan_enable),
+        .gclk        (output_clock)
+    );
+
+    always_ff @(posedge output_clock) begin
+        if (stage4_tag.has_kp) begin
+            dist_value <= accumulator_base + row_sum;
         end
+        dist_has_kp    <= stage4_tag.has_kp;
+        dist_kp        <= stage4_tag.kp;
+        dist_slot      <= stage4_tag.slot;
+        dist_lm_index  <= stage4_tag.lm_index;
+        dist_lm_end    <= stage4_tag.lm_end;
+        dist_frame_end <= stage4_tag.frame_end;
     end
 
     assign array_idle = ~(row_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | dist_valid);
diff -ruN a/rtl/fmu_fetch.sv b/rtl/fmu_fetch.sv
--- a/rtl/fmu_fetch.sv
+++ b/rtl/fmu_fetch.sv
@@ -8,6 +8,7 @@
 ) (
     input  logic               clk,
     input  logic               rst_n,
+    input  logic               scan_enable,
 
     // survivor stream from the gate
     input  logic               sv_valid,
@@ -92,15 +93,22 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (take) begin
-            item <= '{has_kp:    sv_has_kp,
-                      kp:        sv_kp,
-                      slot:      sv_slot,
-                      lm_index:  sv_lm_index,
-                      lm_end:    sv_lm_end,
-                      frame_end: sv_frame_end};
-        end
+    logic item_clock;
+
+    fmu_clock_gate u_item_gate (
+        .clk         (clk),
+        .enable      (take),
+        .test_enable (scan_enable),
+        .gclk        (item_clock)
+    );
+
+    always_ff @(posedge item_clock) begin
+        item <= '{has_kp:    sv_has_kp,
+                  kp:        sv_kp,
+                  slot:      sv_slot,
+                  lm_index:  sv_lm_index,
+                  lm_end:    sv_lm_end,
+                  frame_end: sv_frame_end};
     end
 
     // ========================================================================
@@ -151,13 +159,23 @@
         end
     end
 
+    logic pending_clock;
+
+    fmu_clock_gate u_pending_gate (
+        .clk         (clk),
+        .enable      (item_valid),
+        .test_enable (scan_enable),
+        .gclk        (pending_clock)
+    );
+
     always_ff @(posedge clk) begin
         pending_read <= read;
-        if (item_valid) begin
-            pending_bank <= item.kp[1:0];
-            pending_part <= item_part;
-            pending_item <= item;
-        end
+    end
+
+    always_ff @(posedge pending_clock) begin
+        pending_bank <= item.kp[1:0];
+        pending_part <= item_part;
+        pending_item <= item;
     end
 
     // ========================================================================
@@ -177,10 +195,19 @@
         endcase
     end
 
-    always_ff @(posedge clk) begin
-        if (pending_read) begin
-            row <= bank_data;
-        end
+    // The row is loaded only by a bank read, so that the lanes see no new
+    // data in the cycles between candidates.
+    logic row_clock;
+
+    fmu_clock_gate u_row_gate (
+        .clk         (clk),
+        .enable      (pending_read),
+        .test_enable (scan_enable),
+        .gclk        (row_clock)
+    );
+
+    always_ff @(posedge row_clock) begin
+        row <= bank_data;
     end
 
     always_ff @(posedge clk) begin
@@ -191,11 +218,18 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (pending_valid) begin
-            row_part <= pending_part;
-            row_item <= pending_item;
-        end
+    logic row_item_clock;
+
+    fmu_clock_gate u_row_item_gate (
+        .clk         (clk),
+        .enable      (pending_valid),
+        .test_enable (scan_enable),
+        .gclk        (row_item_clock)
+    );
+
+    always_ff @(posedge row_item_clock) begin
+        row_part <= pending_part;
+        row_item <= pending_item;
     end
 
     if (LANES == 32) begin : g_row32
diff -ruN a/rtl/fmu_final_pass.sv b/rtl/fmu_final_pass.sv
--- a/rtl/fmu_final_pass.sv
+++ b/rtl/fmu_final_pass.sv
@@ -6,6 +6,7 @@
 module fmu_final_pass (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_enable,
 
     input  logic        final_start,
     input  logic [21:0] cfg_dist_max,
@@ -75,10 +76,19 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    logic landmark_clock;
+
+    fmu_clock_gate u_landmark_gate (
+        .clk         (clk),
+        .enable      (final_start | issue),
+        .test_enable (scan_enable),
+        .gclk        (landmark_clock)
+    );
+
+    always_ff @(posedge landmark_clock) begin
         if (final_start) begin
             next_landmark <= 9'd0;
-        end else if (issue) begin
+        end else begin
             next_landmark <= next_landmark + 9'd1;
         end
     end
@@ -98,7 +108,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge landmark_clock) begin
         if (issue) begin
             lookup_landmark <= next_landmark[7:0];
         end
@@ -110,13 +120,20 @@
     logic [8:0]  candidate_keypoint;
     logic [21:0] candidate_distance;
 
-    always_ff @(posedge clk) begin
-        if (lookup_valid) begin
-            candidate_landmark <= lookup_landmark;
-            candidate_pass     <= lm_result_rdata[1];
-            candidate_keypoint <= lm_result_rdata[10:2];
-            candidate_distance <= lm_result_rdata[32:11];
-        end
+    logic candidate_clock;
+
+    fmu_clock_gate u_candidate_gate (
+        .clk         (clk),
+        .enable      (lookup_valid),
+        .test_enable (scan_enable),
+        .gclk        (candidate_clock)
+    );
+
+    always_ff @(posedge candidate_clock) begin
+        candidate_landmark <= lookup_landmark;
+        candidate_pass     <= lm_result_rdata[1];
+        candidate_keypoint <= lm_result_rdata[10:2];
+        candidate_distance <= lm_result_rdata[32:11];
     end
 
     // ========================================================================
@@ -143,13 +160,20 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (candidate_valid) begin
-            check_pass     <= candidate_pass & (candidate_distance <= cfg_dist_max);
-            check_landmark <= candidate_landmark;
-            check_keypoint <= candidate_keypoint;
-            check_distance <= candidate_distance;
-        end
+    logic check_clock;
+
+    fmu_clock_gate u_check_gate (
+        .clk         (clk),
+        .enable      (candidate_valid),
+        .test_enable (scan_enable),
+        .gclk        (check_clock)
+    );
+
+    always_ff @(posedge check_clock) begin
+        check_pass     <= candidate_pass & (candidate_distance <= cfg_dist_max);
+        check_landmark <= candidate_landmark;
+        check_keypoint <= candidate_keypoint;
+        check_distance <= candidate_distance;
     end
 
     assign entry_valid    = check_keypoint[0] ? conflict_rdata[62] : conflict_rdata[30];
@@ -241,16 +265,37 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (queue_push) begin
-            queue[queue_write] <= push_record;
+    // one gate an entry
+    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
+        logic entry_clock;
+
+        fmu_clock_gate u_entry_gate (
+            .clk         (clk),
+            .enable      (queue_push & (queue_write == 2'(e))),
+            .test_enable (scan_enable),
+            .gclk        (entry_clock)
+        );
+
+        record_t entry;
+
+        always_ff @(posedge entry_clock) begin
+            entry <= push_record;
         end
+
+        assign queue[e] = entry;
     end
 
-    always_ff @(posedge clk) begin
-        if (head_load) begin
-            head <= queue_empty ? push_record : queue[queue_read];
-        end
+    logic head_clock;
+
+    fmu_clock_gate u_head_gate (
+        .clk         (clk),
+        .enable      (head_load),
+        .test_enable (scan_enable),
+        .gclk        (head_clock)
+    );
+
+    always_ff @(posedge head_clock) begin
+        head <= queue_empty ? push_record : queue[queue_read];
     end
 
     assign res_data = {head.last, ~head.last, 6'd0,
diff -ruN a/rtl/fmu_gate.sv b/rtl/fmu_gate.sv
--- a/rtl/fmu_gate.sv
+++ b/rtl/fmu_gate.sv
@@ -6,6 +6,7 @@
 module fmu_gate (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_enable,
     input  logic [2:0]  cfg_sx,
     input  logic [2:0]  cfg_sy,
     input  logic [15:0] cfg_gate_thr,
@@ -72,17 +73,39 @@
     logic [7:0]  landmark_index [3];
     logic        accept;
 
-    always_ff @(posedge clk) begin
-        for (int s = 0; s < 3; s++) begin
-            if (accept && !lm_frame_end && lm_slot == 2'(s)) begin
-                landmark_u[s]     <= lm_u;
-                landmark_v[s]     <= lm_v;
-                landmark_a[s]     <= lm_a;
-                landmark_b[s]     <= lm_b;
-                landmark_c[s]     <= lm_c;
-                landmark_index[s] <= lm_index;
-            end
-        end
+    // one gate a slot
+    for (genvar s = 0; s < 3; s++) begin : g_landmark
+        logic landmark_clock;
+
+        fmu_clock_gate u_landmark_gate (
+            .clk         (clk),
+            .enable      (accept & ~lm_frame_end & (lm_slot == 2'(s))),
+            .test_enable (scan_enable),
+            .gclk        (landmark_clock)
+        );
+
+        logic [16:0] u;
+        logic [16:0] v;
+        logic [15:0] a;
+        logic [15:0] b;
+        logic [15:0] c;
+        logic [7:0]  index;
+
+        always_ff @(posedge landmark_clock) begin
+            u     <= lm_u;
+            v     <= lm_v;
+            a     <= lm_a;
+            b     <= lm_b;
+            c     <= lm_c;
+            index <= lm_index;
+        end
+
+        assign landmark_u[s]     = u;
+        assign landmark_v[s]     = v;
+        assign landmark_a[s]     = a;
+        assign landmark_b[s]     = b;
+        assign landmark_c[s]     = c;
+        assign landmark_index[s] = index;
     end
 
     // ========================================================================
@@ -110,15 +133,22 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (accept) begin
-            edge_kind       <= lm_frame_end ? ITEM_FRAME : ITEM_DATA;
-            edge_slot       <= lm_slot;
-            column_low_sum  <= $signed({lm_u[16], lm_u}) - $signed({7'd0, lm_hw_x});
-            column_high_sum <= $signed({lm_u[16], lm_u}) + $signed({7'd0, lm_hw_x});
-            row_low_sum     <= $signed({lm_v[16], lm_v}) - $signed({7'd0, lm_hw_y});
-            row_high_sum    <= $signed({lm_v[16], lm_v}) + $signed({7'd0, lm_hw_y});
-        end
+    logic edge_clock;
+
+    fmu_clock_gate u_edge_gate (
+        .clk         (clk),
+        .enable      (accept),
+        .test_enable (scan_enable),
+        .gclk        (edge_clock)
+    );
+
+    always_ff @(posedge edge_clock) begin
+        edge_kind       <= lm_frame_end ? ITEM_FRAME : ITEM_DATA;
+        edge_slot       <= lm_slot;
+        column_low_sum  <= $signed({lm_u[16], lm_u}) - $signed({7'd0, lm_hw_x});
+        column_high_sum <= $signed({lm_u[16], lm_u}) + $signed({7'd0, lm_hw_x});
+        row_low_sum     <= $signed({lm_v[16], lm_v}) - $signed({7'd0, lm_hw_y});
+        row_high_sum    <= $signed({lm_v[16], lm_v}) + $signed({7'd0, lm_hw_y});
     end
 
     // box edges in cells, clipped to the grid
@@ -172,15 +202,22 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (edge_take) begin
-            box_kind        <= (edge_kind == ITEM_DATA && box_outside) ? ITEM_END : edge_kind;
-            box_slot        <= edge_slot;
-            box_column_low  <= column_low_clipped;
-            box_column_high <= column_high_clipped;
-            box_row_low     <= row_low_clipped;
-            box_row_high    <= row_high_clipped;
-        end
+    logic box_clock;
+
+    fmu_clock_gate u_box_gate (
+        .clk         (clk),
+        .enable      (edge_take),
+        .test_enable (scan_enable),
+        .gclk        (box_clock)
+    );
+
+    always_ff @(posedge box_clock) begin
+        box_kind        <= (edge_kind == ITEM_DATA && box_outside) ? ITEM_END : edge_kind;
+        box_slot        <= edge_slot;
+        box_column_low  <= column_low_clipped;
+        box_column_high <= column_high_clipped;
+        box_row_low     <= row_low_clipped;
+        box_row_high    <= row_high_clipped;
     end
 
     // ========================================================================
@@ -222,7 +259,16 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    logic walker_clock;
+
+    fmu_clock_gate u_walker_gate (
+        .clk         (clk),
+        .enable      (box_take | walker_issue),
+        .test_enable (scan_enable),
+        .gclk        (walker_clock)
+    );
+
+    always_ff @(posedge walker_clock) begin
         if (box_take) begin
             walker_kind        <= box_kind;
             walker_slot        <= box_slot;
@@ -291,11 +337,21 @@
                                 row_end:       walker_row_end,
                                 landmark_last: walker_last};
         end
-        if (index_read_valid) begin
-            index_data_tag <= index_read_tag;
-            cell_first     <= cell_index_rdata[8:0];
-            cell_count     <= cell_index_rdata[18:9];
-        end
+    end
+
+    logic index_data_clock;
+
+    fmu_clock_gate u_index_data_gate (
+        .clk         (clk),
+        .enable      (index_read_valid),
+        .test_enable (scan_enable),
+        .gclk        (index_data_clock)
+    );
+
+    always_ff @(posedge index_data_clock) begin
+        index_data_tag <= index_read_tag;
+        cell_first     <= cell_index_rdata[8:0];
+        cell_count     <= cell_index_rdata[18:9];
     end
 
     // merge the cells of a row
@@ -320,12 +376,19 @@
     assign merged_last     = cell_occupied ? cell_last : run_last;
     assign cell_item       = index_data_valid & (index_data_tag.kind == ITEM_DATA);
 
-    always_ff @(posedge clk) begin
-        if (cell_item) begin
-            run_occupied <= merged_occupied;
-            run_first    <= merged_first;
-            run_last     <= merged_last;
-        end
+    logic run_clock;
+
+    fmu_clock_gate u_run_gate (
+        .clk         (clk),
+        .enable      (cell_item),
+        .test_enable (scan_enable),
+        .gclk        (run_clock)
+    );
+
+    always_ff @(posedge run_clock) begin
+        run_occupied <= merged_occupied;
+        run_first    <= merged_first;
+        run_last     <= merged_last;
     end
 
     logic   range_push;
@@ -387,10 +450,24 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (range_push) begin
-            range_queue[range_write] <= range_entry;
+    // one gate an entry
+    for (genvar e = 0; e < RANGE_DEPTH; e++) begin : g_range
+        logic entry_clock;
+
+        fmu_clock_gate u_entry_gate (
+            .clk         (clk),
+            .enable      (range_push & (range_write == 2'(e))),
+            .test_enable (scan_enable),
+            .gclk        (entry_clock)
+        );
+
+        range_t entry;
+
+        always_ff @(posedge entry_clock) begin
+            entry <= range_entry;
         end
+
+        assign range_queue[e] = entry;
     end
 
     // ========================================================================
@@ -428,7 +505,16 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    logic cursor_clock;
+
+    fmu_clock_gate u_cursor_gate (
+        .clk         (clk),
+        .enable      (range_pop | cursor_to_end | cursor_issue),
+        .test_enable (scan_enable),
+        .gclk        (cursor_clock)
+    );
+
+    always_ff @(posedge cursor_clock) begin
         if (range_pop) begin
             cursor_kind          <= range_head.kind;
             cursor_slot          <= range_head.slot;
@@ -506,20 +592,27 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (read_valid) begin
-            position_tag <= '{kind:      read_tag.kind,
-                              slot:      read_tag.slot,
-                              word:      read_tag.word,
-                              low_live:  read_tag.low_live & kp_pos_rdata[30],
-                              high_live: read_tag.high_live & kp_pos_rdata[62]};
-            low_x        <= kp_pos_rdata[14:0];
-            low_y        <= kp_pos_rdata[29:15];
-            high_x       <= kp_pos_rdata[46:32];
-            high_y       <= kp_pos_rdata[61:47];
-            position_u   <= landmark_u[read_entry];
-            position_v   <= landmark_v[read_entry];
-        end
+    logic position_clock;
+
+    fmu_clock_gate u_position_gate (
+        .clk         (clk),
+        .enable      (read_valid),
+        .test_enable (scan_enable),
+        .gclk        (position_clock)
+    );
+
+    always_ff @(posedge position_clock) begin
+        position_tag <= '{kind:      read_tag.kind,
+                          slot:      read_tag.slot,
+                          word:      read_tag.word,
+                          low_live:  read_tag.low_live & kp_pos_rdata[30],
+                          high_live: read_tag.high_live & kp_pos_rdata[62]};
+        low_x        <= kp_pos_rdata[14:0];
+        low_y        <= kp_pos_rdata[29:15];
+        high_x       <= kp_pos_rdata[46:32];
+        high_y       <= kp_pos_rdata[61:47];
+        position_u   <= landmark_u[read_entry];
+        position_v   <= landmark_v[read_entry];
     end
 
     // tags along the five test stages
@@ -539,7 +632,22 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // The tags and both tests advance together, so one gate serves the five
+    // stages. It opens whenever an item stands in a stage before the last,
+    // and stages without an item load values that nothing reads.
+    logic stage_enable;
+    logic test_clock;
+
+    assign stage_enable = position_valid | test_valid[1] | test_valid[2] | test_valid[3] | test_valid[4];
+
+    fmu_clock_gate u_test_gate (
+        .clk         (clk),
+        .enable      (stage_enable),
+        .test_enable (scan_enable),
+        .gclk        (test_clock)
+    );
+
+    always_ff @(posedge test_clock) begin
         if (position_valid) begin
             test_tag[1] <= position_tag;
         end
@@ -558,12 +666,19 @@
 
     assign test_entry = test_tag[1].slot[1] ? 2'd2 : {1'b0, test_tag[1].slot[0]};
 
-    always_ff @(posedge clk) begin
-        if (test_valid[1]) begin
-            test_a <= landmark_a[test_entry];
-            test_b <= landmark_b[test_entry];
-            test_c <= landmark_c[test_entry];
-        end
+    logic terms_clock;
+
+    fmu_clock_gate u_terms_gate (
+        .clk         (clk),
+        .enable      (test_valid[1]),
+        .test_enable (scan_enable),
+        .gclk        (terms_clock)
+    );
+
+    always_ff @(posedge terms_clock) begin
+        test_a <= landmark_a[test_entry];
+        test_b <= landmark_b[test_entry];
+        test_c <= landmark_c[test_entry];
     end
 
     // Mahalanobis tests of both keypoints of the word
@@ -571,7 +686,7 @@
     logic high_pass;
 
     fmu_mahalanobis u_low_test (
-        .clk       (clk),
+        .clk       (test_clock),
         .x         (low_x),
         .y         (low_y),
         .u         (position_u),
@@ -584,7 +699,7 @@
     );
 
     fmu_mahalanobis u_high_test (
-        .clk       (clk),
+        .clk       (test_clock),
         .x         (high_x),
         .y         (high_y),
         .u         (position_u),
@@ -699,10 +814,24 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (survivor_push) begin
-            survivor_queue[survivor_write] <= survivor_entry;
+    // one gate an entry
+    for (genvar e = 0; e < SURVIVOR_DEPTH; e++) begin : g_survivor
+        logic entry_clock;
+
+        fmu_clock_gate u_entry_gate (
+            .clk         (clk),
+            .enable      (survivor_push & (survivor_write == 4'(e))),
+            .test_enable (scan_enable),
+            .gclk        (entry_clock)
+        );
+
+        survivor_t entry;
+
+        always_ff @(posedge entry_clock) begin
+            entry <= survivor_entry;
         end
+
+        assign survivor_queue[e] = entry;
     end
 
     // ========================================================================
diff -ruN a/rtl/fmu_kp_loader.sv b/rtl/fmu_kp_loader.sv
--- a/rtl/fmu_kp_loader.sv
+++ b/rtl/fmu_kp_loader.sv
@@ -201,8 +201,10 @@
     // The clock gates open for every cycle in which an entry may be written,
     // and the valid flags above say whether a beat was taken. This keeps
     // kp_valid, the latest input, off the gate enables. An entry written
-    // without a beat stays invalid, and a held entry is never opened.
-    assign front_open = !front_valid || consume;
+    // without a beat stays invalid, and a held entry is never opened. A beat
+    // can reach the front entry only from the back entry or while the
+    // registered ready is high, so the front gate stays shut otherwise.
+    assign front_open = (!front_valid || consume) && (kp_ready || back_valid);
     assign back_open  = front_valid && !consume && !back_valid;
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/fmu_tracker.sv b/rtl/fmu_tracker.sv
--- a/rtl/fmu_tracker.sv
+++ b/rtl/fmu_tracker.sv
@@ -6,6 +6,7 @@
 module fmu_tracker (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_enable,
     input  logic [7:0]  cfg_ratio,
     input  logic        cfg_reject_single,
 
@@ -79,7 +80,18 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // Without a candidate the next values equal the held ones, so the gate
+    // opens only for a candidate, a landmark's end and the reset.
+    logic best_clock;
+
+    fmu_clock_gate u_best_gate (
+        .clk         (clk),
+        .enable      (~rst_n | landmark_end | candidate),
+        .test_enable (scan_enable),
+        .gclk        (best_clock)
+    );
+
+    always_ff @(posedge best_clock) begin
         if (!rst_n || landmark_end) begin
             best_distance   <= DISTANCE_NONE;
             second_distance <= DISTANCE_NONE;
@@ -111,15 +123,22 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (dist_valid) begin
-            end_frame    <= dist_frame_end;
-            end_best     <= best_next;
-            end_second   <= second_next;
-            end_kp       <= best_kp_next;
-            end_lm_index <= dist_lm_index;
-            end_slot     <= dist_slot;
-        end
+    logic end_clock;
+
+    fmu_clock_gate u_end_gate (
+        .clk         (clk),
+        .enable      (dist_valid),
+        .test_enable (scan_enable),
+        .gclk        (end_clock)
+    );
+
+    always_ff @(posedge end_clock) begin
+        end_frame    <= dist_frame_end;
+        end_best     <= best_next;
+        end_second   <= second_next;
+        end_kp       <= best_kp_next;
+        end_lm_index <= dist_lm_index;
+        end_slot     <= dist_slot;
     end
 
     // The ratio test is completed here, so that the result word is written
@@ -146,17 +165,24 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (end_valid) begin
-            result_frame    <= end_frame;
-            result_best     <= end_best;
-            result_second   <= end_second;
-            result_kp       <= end_kp;
-            result_lm_index <= end_lm_index;
-            result_slot     <= end_slot;
-            result_pass     <= ~end_none & (end_single ? ~cfg_reject_single
-                                                    : {end_best, 8'd0} <= 30'(cfg_ratio) * 30'(end_second));
-        end
+    logic result_clock;
+
+    fmu_clock_gate u_result_gate (
+        .clk         (clk),
+        .enable      (end_valid),
+        .test_enable (scan_enable),
+        .gclk        (result_clock)
+    );
+
+    always_ff @(posedge result_clock) begin
+        result_frame    <= end_frame;
+        result_best     <= end_best;
+        result_second   <= end_second;
+        result_kp       <= end_kp;
+        result_lm_index <= end_lm_index;
+        result_slot     <= end_slot;
+        result_pass     <= ~end_none & (end_single ? ~cfg_reject_single
+                                                : {end_best, 8'd0} <= 30'(cfg_ratio) * 30'(end_second));
     end
 
     // result write
@@ -222,12 +248,19 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (candidate) begin
-            read_kp       <= dist_kp;
-            read_lm_index <= dist_lm_index;
-            read_distance <= dist_value;
-        end
+    logic read_clock;
+
+    fmu_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (candidate),
+        .test_enable (scan_enable),
+        .gclk        (read_clock)
+    );
+
+    always_ff @(posedge read_clock) begin
+        read_kp       <= dist_kp;
+        read_lm_index <= dist_lm_index;
+        read_distance <= dist_value;
     end
 
     assign read_forward = write_pending & (write_addr == read_kp[8:1]);
@@ -235,16 +268,23 @@
     assign read_own     = read_kp[0] ? read_word[63:32] : read_word[31:0];
 
     // The unused top bit of the entry is written back as the load left it.
-    always_ff @(posedge clk) begin
-        if (read_valid) begin
-            merge_kp           <= read_kp;
-            merge_lm_index     <= read_lm_index;
-            merge_distance     <= read_distance;
-            merge_old_valid    <= read_own[30];
-            merge_old_distance <= read_own[21:0];
-            merge_pad          <= read_own[31];
-            merge_other        <= read_kp[0] ? read_word[31:0] : read_word[63:32];
-        end
+    logic merge_clock;
+
+    fmu_clock_gate u_merge_gate (
+        .clk         (clk),
+        .enable      (read_valid),
+        .test_enable (scan_enable),
+        .gclk        (merge_clock)
+    );
+
+    always_ff @(posedge merge_clock) begin
+        merge_kp           <= read_kp;
+        merge_lm_index     <= read_lm_index;
+        merge_distance     <= read_distance;
+        merge_old_valid    <= read_own[30];
+        merge_old_distance <= read_own[21:0];
+        merge_pad          <= read_own[31];
+        merge_other        <= read_kp[0] ? read_word[31:0] : read_word[63:32];
     end
 
     // merge
@@ -267,11 +307,18 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (merge_valid) begin
-            write_addr <= merge_kp[8:1];
-            write_word <= merged_word;
-        end
+    logic write_clock;
+
+    fmu_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (merge_valid),
+        .test_enable (scan_enable),
+        .gclk        (write_clock)
+    );
+
+    always_ff @(posedge write_clock) begin
+        write_addr <= merge_kp[8:1];
+        write_word <= merged_word;
     end
 
     // ========================================================================
diff -ruN a/rtl/mantella_fmu.sv b/rtl/mantella_fmu.sv
--- a/rtl/mantella_fmu.sv
+++ b/rtl/mantella_fmu.sv
@@ -302,6 +302,7 @@
     ) u_ctrl (
         .clk             (clk),
         .rst_n           (core_rst_n),
+        .scan_enable     (scan_en),
         .reg_req         (reg_req),
         .reg_addr        (reg_addr),
         .reg_write       (reg_write),
@@ -347,6 +348,7 @@
         .clk            (clk),
         .rst_n          (core_rst_n),
         .test_enable    (test_enable),
+        .scan_enable    (scan_en),
         .cfg_enable     (cfg_enable),
         .cfg_instance   (cfg_instance),
         .chain_w_data   (chain_w_data),
@@ -452,6 +454,7 @@
     fmu_gate u_gate (
         .clk              (clk),
         .rst_n            (core_rst_n),
+        .scan_enable      (scan_en),
         .cfg_sx           (cfg_sx),
         .cfg_sy           (cfg_sy),
         .cfg_gate_thr     (cfg_gate_thr),
@@ -489,6 +492,7 @@
     ) u_fetch (
         .clk              (clk),
         .rst_n            (core_rst_n),
+        .scan_enable      (scan_en),
         .sv_valid         (sv_valid),
         .sv_ready         (sv_ready),
         .sv_kp            (sv_kp),
@@ -527,6 +531,7 @@
         .clk            (clk),
         .rst_n          (core_rst_n),
         .test_enable    (test_enable),
+        .scan_enable    (scan_en),
         .q_we           (q_we),
         .q_slot         (q_slot),
         .q_beat         (q_beat),
@@ -554,6 +559,7 @@
     fmu_tracker u_tracker (
         .clk             (clk),
         .rst_n           (core_rst_n),
+        .scan_enable     (scan_en),
         .cfg_ratio       (cfg_ratio),
         .cfg_reject_single (cfg_reject_single),
         .dist_valid      (dist_valid),
@@ -583,6 +589,7 @@
     fmu_final_pass u_final_pass (
         .clk             (clk),
         .rst_n           (core_rst_n),
+        .scan_enable     (scan_en),
         .final_start     (final_start),
         .cfg_dist_max    (cfg_dist_max),
         .lm_total        (lm_total),
