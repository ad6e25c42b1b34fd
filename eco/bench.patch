Release 1.1 distance ceiling (DIST_MAX), testbench and case generator
Applied by make to a copy of tb/ and tests/; the frozen sources stay as released in 1.0.

diff -ruN a/tb/mantella_fmu_tb.sv b/tb/mantella_fmu_tb.sv
--- a/tb/mantella_fmu_tb.sv	2026-12-23 20:56:44.331861536 +0000
+++ b/tb/mantella_fmu_tb.sv	2026-12-23 22:04:00.700943823 +0000
@@ -18,7 +18,10 @@
   localparam int LM_DEPTH     = 4096;
   localparam int RES_DEPTH    = 1024;
   localparam int HEADER_WORDS = 16;
-  localparam int FRAME_WORDS  = 16;
+  localparam int FRAME_WORDS  = 17;
+
+  // the patched sources and their cases stand under build/eco1/src
+  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
 
   localparam logic [31:0] CASE_MAGIC = 32'h464D5543;
   localparam logic [31:0] ID_VALUE   = 32'h464D5531;
@@ -36,6 +39,7 @@
   localparam int FIELD_RES_COUNT   = 9;
   localparam int FIELD_COUNTERS    = 10;
   localparam int FIELD_PARAMETER   = 15;
+  localparam int FIELD_DIST_MAX    = 16;
 
   localparam int FLAG_LM_AT_ONCE   = 1 << 0;
   localparam int FLAG_ABORT_LOAD   = 1 << 1;
@@ -45,6 +49,8 @@
   localparam int FLAG_ABORT_DONE   = 1 << 5;
   localparam int FLAG_HOLD         = 1 << 6;
   localparam int FLAG_IRQ          = 1 << 7;
+  localparam int FLAG_CONFIG_MATCH = 1 << 8;
+  localparam int FLAG_CONFIG_FINAL = 1 << 9;
 
   // register map
   localparam logic [11:0] REG_ID          = 12'h000;
@@ -60,10 +66,15 @@
   localparam logic [11:0] REG_LM_DROPPED  = 12'h028;
   localparam logic [11:0] REG_CAND_COUNT  = 12'h02C;
   localparam logic [11:0] REG_MATCH_COUNT = 12'h030;
+  localparam logic [11:0] REG_DIST_MAX    = 12'h034;
 
   localparam logic [31:0] CTRL_ENABLE     = 32'h1;
   localparam logic [31:0] CTRL_ABORT      = 32'h2;
   localparam logic [31:0] STATUS_DONE     = 32'h33;
+  localparam logic [31:0] STATUS_PHASE    = 32'h30;
+  localparam logic [31:0] STATUS_MATCH    = 32'h10;
+  localparam logic [31:0] STATUS_FINAL    = 32'h20;
+  localparam logic [31:0] NO_CEILING      = 32'h003F_FFFF;
 
   localparam int PHASE_LOAD  = 0;
 
@@ -306,13 +317,13 @@
     for (int i = 0; i < RES_DEPTH; i++)
       case_res[i] = '0;
 
-    $readmemh({"tests/cases/", name, "_frames.hex"}, case_table);
-    $readmemh({"tests/cases/", name, "_kp.hex"}, case_kp);
-    $readmemh({"tests/cases/", name, "_lm.hex"}, case_lm);
-    $readmemh({"tests/cases/", name, "_res.hex"}, case_res);
+    $readmemh({CASE_FOLDER, name, "_frames.hex"}, case_table);
+    $readmemh({CASE_FOLDER, name, "_kp.hex"}, case_kp);
+    $readmemh({CASE_FOLDER, name, "_lm.hex"}, case_lm);
+    $readmemh({CASE_FOLDER, name, "_res.hex"}, case_res);
 
     if (case_table[2] !== CASE_MAGIC) begin
-      finish_fail($sformatf("case files tests/cases/%s_*.hex missing or unreadable", name));
+      finish_fail($sformatf("case files %s%s_*.hex missing or unreadable", CASE_FOLDER, name));
       return;
     end
     frame_count = int'(case_table[0]);
@@ -1079,9 +1090,14 @@
     reg_write(REG_GRID, field(frame, FIELD_GRID));
     reg_write(REG_GATE_THR, field(frame, FIELD_GATE_THR));
     reg_write(REG_RATIO, field(frame, FIELD_RATIO));
+    reg_write(REG_DIST_MAX, field(frame, FIELD_DIST_MAX));
     reg_write(REG_IRQ_EN, 32'((field(frame, FIELD_FLAGS) & FLAG_IRQ) != 0));
   endtask
 
+  function automatic bit configured_early(int frame);
+    return (field(frame, FIELD_FLAGS) & (FLAG_EARLY_CONFIG | FLAG_CONFIG_FINAL)) != 0;
+  endfunction
+
   // Configure and enable after reset, then send the frame's chain traffic
   task automatic enable_frame(int frame);
     configure(frame);
@@ -1181,8 +1197,14 @@
       wait_load_done();
       own_allowed = 1'b1;
     end
-    if ((flags & FLAG_EARLY_CONFIG) != 0)
+    if ((flags & FLAG_EARLY_CONFIG) != 0) begin
       configure(frame + 1);
+      if ((flags & FLAG_CONFIG_MATCH) != 0)
+        expect_status(STATUS_PHASE, STATUS_MATCH,
+                      $sformatf("frame %0d after the next frame's configuration", frame));
+    end
+    if ((flags & FLAG_CONFIG_FINAL) != 0)
+      configure_in_final(frame);
     wait_records(400000);
     wait_frame_done();
     if (own_queue.size() != 0)
@@ -1190,6 +1212,18 @@
     check_counters(frame);
   endtask
 
+  // The second record is held, so the configuration write lands in Final
+  // while the final pass still has landmarks to check.
+  task automatic configure_in_final(int frame);
+    res_hold_after = 0;
+    res_hold_left = 1 << 30;
+    wait_holding(20000);
+    configure(frame + 1);
+    expect_status(STATUS_PHASE, STATUS_FINAL,
+                  $sformatf("frame %0d after the next frame's configuration", frame));
+    res_hold_left = 0;
+  endtask
+
   task automatic wait_grant();
     longint start;
     start = cycle;
@@ -1367,17 +1401,17 @@
   // frames, gate_corners, conflict: sequences of frames
   // ==========================================================================
 
-  task automatic test_frame_sequence();
-    start_run(20.0);
+  // With enabled set, the core waits in Done after an earlier case set.
+  task automatic run_frames(bit enabled);
     kp_next = field(0, FIELD_KP_START);
     kp_stop = kp_total;
     for (int frame = 0; frame < frame_count; frame++) begin
       res_percent = frame % 3 == 1 ? 70 : 100;
       kp_gap_percent = frame % 4 == 2 ? 20 : 0;
-      if (frame == 0)
+      if (frame == 0 && !enabled)
         enable_frame(0);
       else
-        next_frame(frame, (field(frame - 1, FIELD_FLAGS) & FLAG_EARLY_CONFIG) == 0);
+        next_frame(frame, frame == 0 || !configured_early(frame - 1));
       complete_frame(frame);
     end
     wait_chain_idle(20000);
@@ -1386,6 +1420,29 @@
       fail("kp_ready high in Done");
   endtask
 
+  task automatic test_frame_sequence();
+    start_run(20.0);
+    run_frames(1'b0);
+  endtask
+
+  // ==========================================================================
+  // ceiling: DIST_MAX at its edges, and written during a frame
+  // ==========================================================================
+
+  // The run count is at its limit, so the ceiling frames follow the frames
+  // of release 1.0 in the frames run, on the same instance without a reset.
+  task automatic test_frames();
+    int enabled_instance;
+    test_frame_sequence();
+    enabled_instance = instance_number;
+    load_cases("ceiling");
+    if (instance_number != enabled_instance)
+      finish_fail($sformatf("ceiling cases for instance %0d, but the frames run enabled instance %0d",
+                            instance_number, enabled_instance));
+    note($sformatf("ceiling cases, %0d frames", frame_count));
+    run_frames(1'b1);
+  endtask
+
   // ==========================================================================
   // chain: latency, rate, credits, held own beats
   // ==========================================================================
@@ -1506,19 +1563,20 @@
 
   // The first access after the reset may still find the core in reset, and
   // it must then answer ERROR and change nothing.
-  task automatic first_access_after_core_reset(logic [31:0] grid_value);
+  task automatic first_access_after_core_reset(logic [11:0] address, logic [31:0] written,
+                                               logic [31:0] reset_value);
     logic [31:0] ignored;
     logic [31:0] value;
     int status;
     int read_status;
     int tries;
 
-    ahb_transfer(1'b1, REG_GRID, grid_value, 3'd2, 1'b1, 1'b1, ignored, status);
+    ahb_transfer(1'b1, address, written, 3'd2, 1'b1, 1'b1, ignored, status);
     if (status == AHB_ABANDONED)
       fail("write after the core reset abandoned");
     tries = 0;
     do begin
-      ahb_transfer(1'b0, REG_GRID, 32'h0, 3'd2, 1'b1, 1'b0, value, read_status);
+      ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b1, 1'b0, value, read_status);
       tries++;
       if (read_status != AHB_OKAY && ahb_address_hcycle + 1 - core_release_hcycle >= CORE_RELEASE_HCYCLES)
         fail($sformatf("access taken in hclk cycle %0d after rst_n rose answered ERROR",
@@ -1526,10 +1584,11 @@
     end while (read_status != AHB_OKAY && tries < 8);
     if (read_status != AHB_OKAY)
       fail("register reads answer ERROR long after the core reset");
-    else if (status == AHB_OKAY && value !== grid_value)
-      fail($sformatf("write acknowledged right after the core reset was not performed: GRID %h", value));
-    else if (status == AHB_ERROR && value !== 32'h66)
-      fail($sformatf("write refused right after the core reset changed GRID to %h", value));
+    else if (status == AHB_OKAY && value !== written)
+      fail($sformatf("write acknowledged right after the core reset was not performed: %h reads %h",
+                     address, value));
+    else if (status == AHB_ERROR && value !== reset_value)
+      fail($sformatf("write refused right after the core reset changed %h to %h", address, value));
   endtask
 
   task automatic error_during_core_reset();
@@ -1568,7 +1627,7 @@
     error_during_core_reset();
     restart_after_core_reset(0);
     core_reset_release();
-    first_access_after_core_reset(32'h25);
+    first_access_after_core_reset(REG_GRID, 32'h25, 32'h66);
     wait_grant();
     enable_frame(0);
     complete_frame(0);
@@ -1594,7 +1653,7 @@
     restart_after_core_reset(1);
     #(12.0);
     core_reset_release();
-    first_access_after_core_reset(32'h25);
+    first_access_after_core_reset(REG_GRID, 32'h25, 32'h66);
     wait_grant();
     enable_frame(1);
     complete_frame(1);
@@ -1619,6 +1678,18 @@
 
     next_frame(3, 1'b1);
     complete_frame(3);
+
+    // DIST_MAX written in the first cycle after a core reset
+    reg_write(REG_DIST_MAX, 32'h0015_A5A5);
+    core_reset_pulse(RESET_MIN_NS);
+    first_access_after_core_reset(REG_DIST_MAX, 32'h002A_5A5A, NO_CEILING);
+    wait_grant();
+
+    // DIST_MAX back at its reset value, whichever way that access went
+    reg_write(REG_DIST_MAX, 32'h0);
+    core_reset_pulse(RESET_MIN_NS);
+    wait_grant();
+    reg_expect(REG_DIST_MAX, NO_CEILING, "DIST_MAX after the core reset");
     wait_chain_idle(20000);
   endtask
 
@@ -1694,6 +1765,14 @@
     if (status != AHB_OKAY || value !== (CTRL_ENABLE | (instance_number << 4)))
       fail($sformatf("read in the first cycle after the fabric reset: status %0d CTRL %h", status, value));
     complete_frame(1);
+
+    // DIST_MAX written and read in the first cycle after a fabric reset, all 22 bits
+    fabric_reset_pulse(RESET_MIN_NS);
+    first_write_after_fabric_reset(REG_DIST_MAX, 32'h002A_5A5A);
+    fabric_reset_pulse(RESET_MIN_NS);
+    ahb_transfer(1'b0, REG_DIST_MAX, 32'h0, 3'd2, 1'b1, 1'b1, value, status);
+    if (status != AHB_OKAY || value !== 32'h002A_5A5A)
+      fail($sformatf("read in the first cycle after the fabric reset: status %0d DIST_MAX %h", status, value));
     wait_chain_idle(20000);
   endtask
 
@@ -1788,7 +1867,7 @@
 
     // each alone at its minimum length, with an access in the first cycle after it
     core_reset_pulse(RESET_MIN_NS);
-    first_access_after_core_reset(32'h35);
+    first_access_after_core_reset(REG_GRID, 32'h35, 32'h66);
     wait_grant();
     reg_expect(REG_CTRL, 32'h0, "CTRL after the core reset");
     reg_write(REG_GRID, 32'h35);
@@ -2020,6 +2099,7 @@
     reg_expect(REG_RATIO, 32'h0, "RATIO reset");
     reg_expect(REG_STATUS, 32'h0, "STATUS reset");
     reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN reset");
+    reg_expect(REG_DIST_MAX, NO_CEILING, "DIST_MAX reset");
     for (logic [11:0] address = REG_KP_DROPPED; address <= REG_MATCH_COUNT; address += 4)
       reg_expect(address, 32'h0, "counter reset");
     reg_read(REG_HWCFG, value);
@@ -2027,7 +2107,7 @@
       fail($sformatf("HWCFG reads %h, not 16 or 32 lanes", value));
     reg_write(REG_HWCFG, ~value);
     reg_expect(REG_HWCFG, value, "HWCFG after a write");
-    unmapped = '{12'h034, 12'h038, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_expect(unmapped[i], 32'h0, "unmapped address");
@@ -2042,6 +2122,8 @@
     reg_expect(REG_RATIO, 32'hFF, "RATIO width");
     reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
     reg_expect(REG_IRQ_EN, 32'h1, "IRQ_EN width");
+    reg_write(REG_DIST_MAX, 32'hFFFF_FFFF);
+    reg_expect(REG_DIST_MAX, NO_CEILING, "DIST_MAX width");
     reg_write(REG_IRQ_EN, 32'h0);
     reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN cleared");
     reg_write(REG_GRID, 32'hFFFF_FF88);
@@ -2052,6 +2134,8 @@
     reg_expect(REG_RATIO, 32'h0, "RATIO reserved bits");
     reg_write(REG_IRQ_EN, 32'hFFFF_FFFE);
     reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN reserved bits");
+    reg_write(REG_DIST_MAX, 32'hFFC0_0000);
+    reg_expect(REG_DIST_MAX, 32'h0, "DIST_MAX reserved bits");
     reg_write(REG_CTRL, 32'hFFFF_FFCC);
     reg_expect(REG_CTRL, 32'h0, "CTRL reserved bits");
     if (kp_ready !== 1'b0)
@@ -2062,6 +2146,12 @@
     reg_expect(REG_GATE_THR, 32'h8421, "GATE_THR");
     reg_write(REG_RATIO, 32'h0000_015A);
     reg_expect(REG_RATIO, 32'h5A, "RATIO");
+    reg_write(REG_DIST_MAX, 32'h002A_5A5A);
+    reg_expect(REG_DIST_MAX, 32'h002A_5A5A, "DIST_MAX");
+    reg_write(REG_DIST_MAX, 32'hFFD5_A5A5);
+    reg_expect(REG_DIST_MAX, 32'h0015_A5A5, "DIST_MAX");
+    reg_expect(REG_GRID, 32'h12, "GRID after DIST_MAX writes");
+    reg_expect(REG_RATIO, 32'h5A, "RATIO after DIST_MAX writes");
 
     // read-only registers ignore writes
     reg_write(REG_ID, 32'h0);
@@ -2150,8 +2240,10 @@
     own_allowed = 1'b1;
     reg_write(REG_STATUS, 32'h2);
     reg_write(REG_GRID, 32'h0);
+    reg_write(REG_DIST_MAX, 32'h1);
     complete_frame(1);
     reg_expect(REG_GRID, 32'h0, "GRID written during a frame");
+    reg_expect(REG_DIST_MAX, 32'h1, "DIST_MAX written during a frame");
 
     // accesses during a core reset
     core_reset_assert();
@@ -2163,6 +2255,7 @@
     reg_expect(REG_CTRL, 32'h0, "CTRL after the core reset");
     reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN after the core reset");
     reg_expect(REG_STATUS, 32'h0, "STATUS after the core reset");
+    reg_expect(REG_DIST_MAX, NO_CEILING, "DIST_MAX after the core reset");
   endtask
 
   // ==========================================================================
@@ -2283,7 +2376,8 @@
     case (test_name)
       "workload":     test_workload();
       "typical":      test_typical();
-      "frames":       test_frame_sequence();
+      "frames":       test_frames();
+      "ceiling":      test_frame_sequence();
       "gate_corners": test_frame_sequence();
       "conflict":     test_frame_sequence();
       "chain":        test_chain();
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-23 20:56:44.335311927 +0000
+++ b/tests/gen_cases.py	2026-12-23 21:44:42.951284382 +0000
@@ -5,6 +5,7 @@
 # ============================================================================
 
 import argparse
+import math
 import pathlib
 import random
 import sys
@@ -15,18 +16,18 @@
 from model.fmu_model import (  # noqa: E402
     Config, Keypoint, Landmark, run_frame, keypoint_beats, end_keypoint_beats,
     landmark_beats, end_landmark_beats, cell_of, gate_cells, mahalanobis,
-    saturate_q7_4,
+    saturate_q7_4, distance, DISTANCE_NONE,
 )
 
 CASES = ROOT / "tests" / "cases"
 BANNER = "// generated by tests/gen_cases.py"
 
 # ============================================================================
-# Frame table layout (16 words a frame, after a 16-word run header)
+# Frame table layout (17 words a frame, after a 16-word run header)
 # ============================================================================
 
 HEADER_WORDS = 16
-FRAME_WORDS  = 16
+FRAME_WORDS  = 17
 CASE_MAGIC   = 0x464D5543
 
 # depths of the testbench's case memories
@@ -43,6 +44,8 @@
 FLAG_ABORT_DONE    = 1 << 5
 FLAG_HOLD          = 1 << 6        # chain hold check before Match
 FLAG_IRQ           = 1 << 7
+FLAG_CONFIG_MATCH  = 1 << 8        # early configuration checked to land in Match
+FLAG_CONFIG_FINAL  = 1 << 9        # next frame's configuration written in Final
 
 # ============================================================================
 # Fixed point and descriptors
@@ -284,7 +287,8 @@
                lm_start, len(lm_lines) - lm_start,
                res_start, len(res_lines) - res_start,
                counters["kp_dropped"], counters["lm_count"], counters["lm_dropped"],
-               counters["cand_count"], counters["match_count"], frame.parameter]
+               counters["cand_count"], counters["match_count"], frame.parameter,
+               frame.cfg.dist_max]
         assert len(row) == FRAME_WORDS
         table += row
 
@@ -979,6 +983,222 @@
 
 
 # ============================================================================
+# ceiling: distance ceiling at its edges, and written during a frame
+# ============================================================================
+
+LARGEST_DISTANCE = 64 * 255 * 255
+
+# each bit of the ceiling is set in one pattern and clear in the other, so a
+# ceiling bit stuck either way lets the record at D + 1 pass or refuses the one at D
+CEILING_PATTERNS = (0x2A5A5A, 0x15A5A5)
+
+
+def greedy_steps(dist):
+    steps = []
+    while dist:
+        step = min(math.isqrt(dist), 255)
+        steps.append(step)
+        dist -= step * step
+    return steps
+
+
+def distance_steps(dist):
+    steps = greedy_steps(dist)
+    assert len(steps) <= 64, "distance needs more than 64 byte differences"
+    return steps + [0] * (64 - len(steps))
+
+
+def random_distance(rng, low, high):
+    # near the largest distance not every value is a sum of 64 squares
+    while True:
+        dist = rng.randint(low, high)
+        if len(greedy_steps(dist)) <= 64:
+            return dist
+
+
+def descriptor_at(rng, desc, dist):
+    # the largest steps go to the bytes with the most room on either side
+    steps = sorted(distance_steps(dist), reverse=True)
+    order = sorted(range(64), key=lambda i: (-max(127 - desc[i], desc[i] + 128), rng.random()))
+    result = list(desc)
+    for index, step in zip(order, steps):
+        sides = [side for side in (1, -1) if -128 <= desc[index] + side * step <= 127]
+        assert sides, "descriptor too narrow for the distance"
+        result[index] = desc[index] + rng.choice(sides) * step
+    assert distance(desc, result) == dist
+    return result
+
+
+def extreme_descriptor(rng):
+    return [rng.choice((-128, 127)) for _ in range(64)]
+
+
+def pair_at_distance(rng, dist):
+    # a keypoint and a landmark descriptor exactly dist apart
+    steps = distance_steps(dist)
+    rng.shuffle(steps)
+    keypoint, landmark = [], []
+    for step in steps:
+        low = rng.randint(-128, 127 - step)
+        ends = [low, low + step]
+        rng.shuffle(ends)
+        keypoint.append(ends[0])
+        landmark.append(ends[1])
+    return keypoint, landmark
+
+
+def farthest_descriptor(desc):
+    return [-128 if byte >= 0 else 127 for byte in desc]
+
+
+class CeilingPlan:
+    # Every landmark sits over one 64-pixel cell with a zero gate, so its
+    # candidates are exactly the keypoints of that cell.
+    def __init__(self, rng):
+        self.rng = rng
+        self.cells = []
+        self.landmarks = []
+        self.order = rng.randrange(1 << 30)
+
+    def cell(self, descriptors):
+        self.cells.append([list(desc) for desc in descriptors])
+        return len(self.cells) - 1
+
+    def add(self, cell, desc, mutual):
+        # mutual: the landmark passes the ratio test and its keypoint's entry names it
+        keypoints = self.cells[cell]
+        best = min(distance(k, desc) for k in keypoints) if keypoints else DISTANCE_NONE
+        self.landmarks.append((cell, list(desc), best, mutual))
+
+    def single(self, dist):
+        keypoint, landmark = pair_at_distance(self.rng, dist)
+        self.add(self.cell([keypoint]), landmark, True)
+
+    def double(self, dist, ratio_pass=True):
+        # the second keypoint is 64 x 255 x 255 away, or equal to the first
+        landmark = extreme_descriptor(self.rng)
+        keypoint = descriptor_at(self.rng, landmark, dist)
+        second = farthest_descriptor(landmark) if ratio_pass else keypoint
+        self.add(self.cell([keypoint, second]), landmark, ratio_pass)
+
+    def shared(self, first, second):
+        # two landmarks over one keypoint, the nearer holding its entry
+        keypoint = extreme_descriptor(self.rng)
+        cell = self.cell([keypoint])
+        self.add(cell, descriptor_at(self.rng, keypoint, first), True)
+        self.add(cell, descriptor_at(self.rng, keypoint, second), False)
+
+    def empty(self):
+        self.add(self.cell([]), random_descriptor(self.rng), False)
+
+    def padding(self, count):
+        # six keypoints a cell, to lengthen Match
+        for _ in range(count):
+            keypoints = [random_descriptor(self.rng) for _ in range(6)]
+            self.add(self.cell(keypoints), near_descriptor(self.rng, self.rng.choice(keypoints), 6, 5), True)
+
+    def frame(self, instance, dist_max, flags=0, others=0, shuffle=True):
+        cfg = Config(sx=6, sy=6, gate_thr=0, ratio=200, dist_max=dist_max)
+        keypoints = []
+        for cell, descriptors in enumerate(self.cells):
+            row, column = divmod(cell, 16)
+            for slot, desc in enumerate(descriptors):
+                keypoints.append(Keypoint(x=fixed(64 * column + 8 + 6 * slot), y=fixed(64 * row + 24),
+                                          desc=desc))
+        # every frame of one plan takes its landmarks in the same order
+        entries = list(self.landmarks)
+        if shuffle:
+            random.Random(self.order).shuffle(entries)
+        landmarks = []
+        for cell, desc, _, _ in entries:
+            row, column = divmod(cell, 16)
+            landmarks.append(Landmark(u=fixed(64 * column + 32), v=fixed(64 * row + 32), hw_x=0, hw_y=0,
+                                      a=0, b=0, c=0, desc=desc))
+        frame = Frame(cfg, keypoints, landmarks, other_records(self.rng, instance, others) if others else (),
+                      flags=flags)
+
+        # the model agrees with the plan, and sends the mutual pairs up to the ceiling
+        result = frame.result
+        assert [r["d1"] for r in result.lm_results] == [best for _, _, best, _ in entries]
+        mutual = [index for index, r in enumerate(result.lm_results)
+                  if r["passed"] and result.conflict[r["best_kp"]][0] == index]
+        assert mutual == [index for index, entry in enumerate(entries) if entry[3]]
+        sent = [index for index in mutual if entries[index][2] <= dist_max]
+        assert [p[0] for p in result.pairs] == sent
+        return frame
+
+
+def ceiling_frames(rng, instance):
+    frames = []
+
+    # ceiling 0: only exact duplicates are sent
+    plan = CeilingPlan(rng)
+    for dist in (0, 1, 2, 0, 4, LARGEST_DISTANCE):
+        plan.single(dist)
+    plan.double(0)
+    plan.double(1)
+    plan.double(50, ratio_pass=False)
+    plan.shared(0, 1)
+    plan.empty()
+    plan.padding(8)
+    frames.append(plan.frame(instance, 0, others=4))
+    assert frames[-1].result.counters["match_count"] == 4
+
+    # each pattern at D and D + 1, with the first also at D - 1 in the next frame,
+    # written while its own frame is in Match
+    for index, pattern in enumerate(CEILING_PATTERNS):
+        plan = CeilingPlan(rng)
+        plan.single(pattern)
+        plan.single(pattern + 1)
+        plan.double(pattern)
+        plan.double(pattern + 1)
+        for _ in range(3):
+            plan.single(random_distance(rng, 1, pattern - 1))
+            plan.single(random_distance(rng, pattern + 2, LARGEST_DISTANCE))
+        plan.double(random_distance(rng, 1, pattern), ratio_pass=False)
+        plan.shared(pattern + 2, pattern + 40)
+        plan.shared(pattern, pattern + 1)
+        plan.shared(random_distance(rng, 1, pattern // 2), pattern)
+        plan.empty()
+        plan.empty()
+        plan.padding(30)
+        if index == 0:
+            flags = FLAG_EARLY_CONFIG | FLAG_CONFIG_MATCH
+            frames.append(plan.frame(instance, pattern, flags=flags, others=6))
+            frames.append(plan.frame(instance, pattern - 1))
+            assert frames[-2].result.records != frames[-1].result.records
+        else:
+            frames.append(plan.frame(instance, pattern, others=6))
+
+    # the largest distance at a ceiling equal to it, then at one below it
+    plan = CeilingPlan(rng)
+    plan.single(LARGEST_DISTANCE)
+    plan.single(63 * 255 * 255 + 254 * 254)
+    plan.single(LARGEST_DISTANCE)
+    plan.padding(4)
+    frames.append(plan.frame(instance, LARGEST_DISTANCE))
+    frames.append(plan.frame(instance, LARGEST_DISTANCE - 1))
+    assert frames[-2].result.counters["match_count"] == frames[-1].result.counters["match_count"] + 2
+
+    # the reset value sends what release 1.0 sends, and a ceiling of 0 written
+    # while the records wait in Final is used only by the next frame
+    plan = CeilingPlan(rng)
+    plan.single(0)
+    plan.single(0)
+    plan.single(LARGEST_DISTANCE)
+    plan.empty()
+    for _ in range(12):
+        plan.single(random_distance(rng, 1, LARGEST_DISTANCE))
+    plan.padding(12)
+    plan.empty()
+    frames.append(plan.frame(instance, DISTANCE_NONE, flags=FLAG_CONFIG_FINAL, shuffle=False))
+    frames.append(plan.frame(instance, 0, shuffle=False))
+    assert frames[-2].result.counters["match_count"] == 27
+    assert frames[-1].result.counters["match_count"] == 2
+    return frames
+
+
+# ============================================================================
 # Runs
 # ============================================================================
 
@@ -1003,6 +1223,7 @@
         ("abort",        0, lambda rng: abort_frames(rng, 0)),
         ("backpressure", 2, lambda rng: backpressure_frames(rng, 2)),
         ("registers",    3, lambda rng: register_frames(rng, 3)),
+        ("ceiling",      2, lambda rng: ceiling_frames(rng, 2)),
     ]
     files = {}
     for seed, (name, instance, build) in enumerate(runs, start=1):
