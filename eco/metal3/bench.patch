Release 1.3 single-candidate reject (RATIO.REJECT_SINGLE), testbench and case generator
Applied by make after the patches of release 1.1 to a copy of tb/ and tests/; the frozen sources stay as released in 1.0.

diff -ruN a/tb/mantella_fmu_tb.sv b/tb/mantella_fmu_tb.sv
--- a/tb/mantella_fmu_tb.sv	2026-12-24 17:06:27.771352074 +0000
+++ b/tb/mantella_fmu_tb.sv	2026-12-24 17:08:15.045196517 +0000
@@ -20,8 +20,8 @@
   localparam int HEADER_WORDS = 16;
   localparam int FRAME_WORDS  = 17;
 
-  // the patched sources and their cases stand under build/eco1/src
-  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
+  // the patched sources and their cases stand under build/metal3/src
+  localparam string CASE_FOLDER = "build/metal3/src/tests/cases/";
 
   localparam logic [31:0] CASE_MAGIC = 32'h464D5543;
   localparam logic [31:0] ID_VALUE   = 32'h464D5531;
@@ -51,6 +51,7 @@
   localparam int FLAG_IRQ          = 1 << 7;
   localparam int FLAG_CONFIG_MATCH = 1 << 8;
   localparam int FLAG_CONFIG_FINAL = 1 << 9;
+  localparam int FLAG_RATIO_RESET  = 1 << 10;
 
   // register map
   localparam logic [11:0] REG_ID          = 12'h000;
@@ -75,6 +76,7 @@
   localparam logic [31:0] STATUS_MATCH    = 32'h10;
   localparam logic [31:0] STATUS_FINAL    = 32'h20;
   localparam logic [31:0] NO_CEILING      = 32'h003F_FFFF;
+  localparam logic [31:0] REJECT_SINGLE   = 32'h100;
 
   localparam int PHASE_LOAD  = 0;
 
@@ -749,6 +751,8 @@
   real         res_first_time;
   int          res_taken;
   int unsigned res_random;
+  bit          res_capture;        // records kept in res_captured instead of checked
+  logic [63:0] res_captured[$];
 
   function automatic string record_text(logic [63:0] record);
     return $sformatf("%h (pair %0d last %0d landmark %0d keypoint %0d distance %0d)", record,
@@ -774,7 +778,12 @@
       end
 
       if (res_valid === 1'b1 && res_ready) begin
-        if (res_next >= res_end) begin
+        if (res_capture) begin
+          res_captured.push_back(res_data);
+          res_taken = res_taken + 1;
+          if (res_data[63])
+            frame_done_state = 1'b1;
+        end else if (res_next >= res_end) begin
           fail({"unexpected result record ", record_text(res_data)});
         end else begin
           if (res_data !== case_res[res_next])
@@ -867,6 +876,7 @@
 
   bit     ahb_busy;
   longint ahb_address_hcycle;
+  real    ahb_sample_time;
   real    ahb_complete_time;
 
   task automatic ahb_idle();
@@ -917,6 +927,7 @@
       if (hready === 1'b1)
         break;
     end
+    ahb_sample_time = $realtime;
     #(AHB_DRIVE_NS);
     if (!hresetn) begin
       ahb_busy = 1'b0;
@@ -1089,7 +1100,8 @@
   task automatic configure(int frame);
     reg_write(REG_GRID, field(frame, FIELD_GRID));
     reg_write(REG_GATE_THR, field(frame, FIELD_GATE_THR));
-    reg_write(REG_RATIO, field(frame, FIELD_RATIO));
+    if ((field(frame, FIELD_FLAGS) & FLAG_RATIO_RESET) == 0)
+      reg_write(REG_RATIO, field(frame, FIELD_RATIO));
     reg_write(REG_DIST_MAX, field(frame, FIELD_DIST_MAX));
     reg_write(REG_IRQ_EN, 32'((field(frame, FIELD_FLAGS) & FLAG_IRQ) != 0));
   endtask
@@ -1444,6 +1456,24 @@
   endtask
 
   // ==========================================================================
+  // reject: REJECT_SINGLE on frames with one-candidate landmarks
+  // ==========================================================================
+
+  // The reject frames follow the conflict frames in the conflict run, on the
+  // same instance without a reset.
+  task automatic test_conflict();
+    int enabled_instance;
+    test_frame_sequence();
+    enabled_instance = instance_number;
+    load_cases("reject");
+    if (instance_number != enabled_instance)
+      finish_fail($sformatf("reject cases for instance %0d, but the conflict run enabled instance %0d",
+                            instance_number, enabled_instance));
+    note($sformatf("reject cases, %0d frames", frame_count));
+    run_frames(1'b1);
+  endtask
+
+  // ==========================================================================
   // chain: latency, rate, credits, held own beats
   // ==========================================================================
 
@@ -1690,6 +1720,23 @@
     core_reset_pulse(RESET_MIN_NS);
     wait_grant();
     reg_expect(REG_DIST_MAX, NO_CEILING, "DIST_MAX after the core reset");
+
+    // REJECT_SINGLE set, then cleared by a core reset in Match; the next
+    // frame leaves RATIO at its reset value, so its single landmarks pass
+    expect_flag(5, FLAG_RATIO_RESET, "RATIO reset");
+    enable_frame(4);
+    reg_expect(REG_RATIO, field(4, FIELD_RATIO), "RATIO with REJECT_SINGLE");
+    wait_load_done();
+    own_allowed = 1'b1;
+    wait_own_sent(30, 20000);
+    core_reset_assert();
+    restart_after_core_reset(5);
+    #(RESET_MIN_NS);
+    core_reset_release();
+    wait_grant();
+    reg_expect(REG_RATIO, 32'h0, "RATIO after a core reset in Match");
+    enable_frame(5);
+    complete_frame(5);
     wait_chain_idle(20000);
   endtask
 
@@ -2018,6 +2065,401 @@
     next_frame(6, 1'b1);
     complete_frame(6);
     wait_chain_idle(20000);
+
+    entry_sweep();
+  endtask
+
+  // ==========================================================================
+  // abort: RATIO and DIST_MAX written in the cycle of the Load entry
+  // ==========================================================================
+
+  // Frame A of the entry cases is aborted in Match before any own landmark,
+  // so the abort ends when the bench sends its landmark end record, and the
+  // restarted frame's Load entry follows that beat by a fixed number of
+  // cycles. Each point writes RATIO and then DIST_MAX from an anchor hclk
+  // edge and sends the end record a number of clk cycles after the anchor,
+  // so the Load entry moves against the writes one cycle a point.
+  //
+  // Every anchor sees the same count of clk edges up to each hclk edge that
+  // the writes span, with no edge nearer than EDGE_GUARD_NS, so the
+  // crossings take the same cycles at every point whatever the two periods.
+  // A first point, with the end record sent after both writes, gives the
+  // write times, the step of the end record and the latency to kp_ready from
+  // port events. The writes then start late enough for the sweep to begin
+  // ENTRY_ROOM points before the last offset at which the interface rules
+  // give the old values, and it ends ENTRY_ROOM points after the first at
+  // which they give the new ones. Each register must change from old to new
+  // exactly once, so that one point has its write in the cycle of the Load
+  // entry.
+  localparam int ENTRY_ABORTED      = 7;
+  localparam int ENTRY_RESTARTED    = 8;      // four frames, RATIO old or new by DIST_MAX old or new
+  localparam int ENTRY_ROOM         = 2;
+  localparam int ENTRY_POINT_LIMIT  = 160;
+  localparam int ENTRY_ANCHOR_LIMIT = 100000;
+
+  localparam real HCLK_PERIOD_NS = HCLK_HIGH_NS + HCLK_LOW_NS;
+
+  bit     entry_watch;
+  longint entry_eof_cycle;
+  longint entry_ready_cycle;
+  real    entry_eof_time;
+  real    entry_ready_time;
+
+  always @(posedge clk) begin : entry_monitor
+    if (entry_watch && rst_n) begin
+      if (entry_eof_cycle < 0 && chain_w_valid === 1'b1 && chain_w_last === 1'b1 && chain_w_data[127] === 1'b1
+          && int'(chain_w_dest) == instance_number) begin
+        entry_eof_cycle = cycle;
+        entry_eof_time = $realtime;
+      end
+      if (entry_ready_cycle < 0 && kp_ready === 1'b1) begin
+        entry_ready_cycle = cycle;
+        entry_ready_time = $realtime;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------- anchors
+  int  entry_edges;
+  int  entry_counts[$];
+  real entry_anchor_phase;
+
+  function automatic real clk_phase(real at);
+    real phase;
+    phase = at - clock_period_ns / 2.0;
+    return phase - $floor(phase / clock_period_ns) * clock_period_ns;
+  endfunction
+
+  function automatic longint clk_edges_by(real at);
+    return longint'($floor((at - clock_period_ns / 2.0) / clock_period_ns));
+  endfunction
+
+  // nearest clk edge to the hclk edges from start on, over entry_edges periods
+  function automatic real entry_clearance(real start);
+    real nearest;
+    real phase;
+    nearest = clock_period_ns;
+    for (int k = 0; k <= entry_edges; k++) begin
+      phase = clk_phase(start + k * HCLK_PERIOD_NS);
+      if (phase < nearest)
+        nearest = phase;
+      if (clock_period_ns - phase < nearest)
+        nearest = clock_period_ns - phase;
+    end
+    return nearest;
+  endfunction
+
+  function automatic bit entry_counts_match(real start);
+    for (int k = 0; k <= entry_edges; k++)
+      if (clk_edges_by(start + k * HCLK_PERIOD_NS) - clk_edges_by(start) != entry_counts[k])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // A new reference is the first edge that keeps a quarter of the widest
+  // clearance that entry_edges + 1 edges can always have; later anchors
+  // repeat its edge counts.
+  task automatic wait_entry_anchor(bit new_reference);
+    int waited;
+    waited = 0;
+    forever begin
+      @(posedge hclk);
+      waited++;
+      if (waited > ENTRY_ANCHOR_LIMIT) begin
+        finish_fail($sformatf("entry sweep: no anchor edge in %0d hclk cycles", ENTRY_ANCHOR_LIMIT));
+        return;
+      end
+      if (new_reference) begin
+        if (entry_clearance($realtime) >= clock_period_ns / (4.0 * (entry_edges + 1))) begin
+          entry_counts.delete();
+          for (int k = 0; k <= entry_edges; k++)
+            entry_counts.push_back(int'(clk_edges_by($realtime + k * HCLK_PERIOD_NS) - clk_edges_by($realtime)));
+          entry_anchor_phase = clk_phase($realtime);
+          break;
+        end
+      end else if (entry_clearance($realtime) >= EDGE_GUARD_NS && entry_counts_match($realtime))
+        break;
+    end
+  endtask
+
+  // ---------------------------------------------------------------- one point
+  function automatic int entry_frame(int ratio_new, int dist_new);
+    return ENTRY_RESTARTED + ratio_new + 2 * dist_new;
+  endfunction
+
+  function automatic bit same_records(int frame);
+    if (res_captured.size() != field(frame, FIELD_RES_COUNT))
+      return 1'b0;
+    foreach (res_captured[i])
+      if (res_captured[i] !== case_res[field(frame, FIELD_RES_START) + i])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  logic [31:0] entry_ratio_value [2];
+  logic [31:0] entry_dist_value [2];
+  int          entry_point_count;
+
+  // results of the last point, times from its anchor
+  real    entry_times [4];
+  real    entry_eof_at;
+  real    entry_ready_at;
+  real    entry_phase;
+  longint entry_offset;
+  longint entry_eof_offset;
+  longint entry_ready_latency;
+  int     entry_ratio_taken;
+  int     entry_dist_taken;
+
+  // Sends the end record offset clk cycles after the anchor, or two cycles
+  // after both writes complete where offset is 0.
+  task automatic entry_point(int offset, int write_hcycles, bit new_reference);
+    logic [31:0] ctrl;
+    logic [131:0] end_record;
+    real    anchor_time;
+    longint anchor_cycle;
+    longint start;
+    int     current;
+    int     restarted;
+    bit     writes_done;
+
+    ctrl = CTRL_ENABLE | (instance_number << 4);
+    end_record = '0;
+    end_record[127] = 1'b1;
+    end_record[128] = 1'b1;
+    end_record[130:129] = 2'(instance_number);
+    current = entry_point_count % 2;
+    entry_point_count++;
+
+    // frame A, aborted in Match with no own landmark sent
+    kp_next = field(ENTRY_ABORTED, FIELD_KP_START);
+    kp_stop = kp_end(ENTRY_ABORTED);
+    next_frame(ENTRY_ABORTED, 1'b0);
+    wait_load_done();
+    own_allowed = 1'b1;
+    reg_write(REG_CTRL, ctrl | CTRL_ABORT);
+
+    // the restarted frame's keypoints wait for its Load
+    restarted = entry_frame(current, current);
+    kp_next = field(restarted, FIELD_KP_START);
+    kp_stop = kp_end(restarted);
+    kp_limit = kp_stop;
+    kp_mark_index = kp_stop - 1;
+    kp_open();
+
+    // end record and both writes, timed from one anchor edge
+    entry_eof_cycle = -1;
+    entry_ready_cycle = -1;
+    entry_watch = 1'b1;
+    writes_done = 1'b0;
+    wait_entry_anchor(new_reference);
+    anchor_time = $realtime;
+    anchor_cycle = cycle;
+    entry_phase = clk_phase(anchor_time);
+    fork
+      begin
+        wait_hclk(write_hcycles);
+        reg_write(REG_RATIO, entry_ratio_value[1 - current]);
+        entry_times[0] = ahb_sample_time - anchor_time;
+        entry_times[1] = ahb_complete_time - anchor_time;
+        reg_write(REG_DIST_MAX, entry_dist_value[1 - current]);
+        entry_times[2] = ahb_sample_time - anchor_time;
+        entry_times[3] = ahb_complete_time - anchor_time;
+        writes_done = 1'b1;
+      end
+      begin
+        entry_offset = 0;
+        if (offset > 0) begin
+          repeat (offset) @(posedge clk);
+          entry_offset = offset;
+        end else begin
+          while (!writes_done) begin
+            @(posedge clk);
+            entry_offset++;
+          end
+          repeat (2) @(posedge clk);
+          entry_offset += 2;
+        end
+        @(negedge clk);
+        push_beat(end_record);
+      end
+    join
+    wait_abort_over();
+    entry_watch = 1'b0;
+    if (entry_eof_cycle < 0 || entry_ready_cycle < 0) begin
+      finish_fail("entry sweep: end record or kp_ready not seen");
+      return;
+    end
+    entry_eof_offset = entry_eof_cycle - anchor_cycle;
+    entry_ready_latency = entry_ready_cycle - entry_eof_cycle;
+    entry_eof_at = entry_eof_time - anchor_time;
+    entry_ready_at = entry_ready_time - anchor_time;
+
+    // the restarted frame, its records kept to be matched afterwards
+    res_capture = 1'b1;
+    res_captured.delete();
+    arm_frame(restarted);
+    wait_load_done();
+    own_allowed = 1'b1;
+    start = cycle;
+    while (res_captured.size() == 0 || !res_captured[res_captured.size() - 1][63]) begin
+      @(posedge clk);
+      if (cycle - start > 20000) begin
+        finish_fail($sformatf("entry offset %0d: no terminator", entry_offset));
+        return;
+      end
+    end
+    wait_frame_done();
+    res_capture = 1'b0;
+    entry_ratio_taken = -1;
+    entry_dist_taken = -1;
+    for (int ratio_new = 0; ratio_new < 2; ratio_new++)
+      for (int dist_new = 0; dist_new < 2; dist_new++)
+        if (same_records(entry_frame(ratio_new == 1 ? 1 - current : current,
+                                     dist_new == 1 ? 1 - current : current))) begin
+          entry_ratio_taken = ratio_new;
+          entry_dist_taken = dist_new;
+        end
+    if (entry_ratio_taken < 0) begin
+      fail($sformatf("entry offset %0d: restarted frame's %0d records match no RATIO and DIST_MAX values",
+                     entry_offset, res_captured.size()));
+      entry_ratio_taken = 0;
+      entry_dist_taken = 0;
+    end else begin
+      restarted = entry_frame(entry_ratio_taken ? 1 - current : current, entry_dist_taken ? 1 - current : current);
+      reg_expect(REG_MATCH_COUNT, field(restarted, FIELD_COUNTERS + 4), "entry sweep MATCH_COUNT");
+    end
+    note($sformatf("entry offset %0d: end record %0d, kp_ready %0d, RATIO %s, DIST_MAX %s", entry_offset,
+                   entry_eof_offset, entry_eof_offset + entry_ready_latency,
+                   entry_ratio_taken ? "new" : "old", entry_dist_taken ? "new" : "old"));
+
+    // a write sampled after the entry acts on the next frame, one completed
+    // before the end record on the restarted frame
+    if (entry_ready_at < entry_times[0] && entry_ratio_taken)
+      fail($sformatf("entry offset %0d: RATIO written after the Load entry used by the restarted frame", entry_offset));
+    if (entry_ready_at < entry_times[2] && entry_dist_taken)
+      fail($sformatf("entry offset %0d: DIST_MAX written after the Load entry used by the restarted frame", entry_offset));
+    if (entry_eof_at > entry_times[1] && !entry_ratio_taken)
+      fail($sformatf("entry offset %0d: RATIO written before the end record missed the restarted frame", entry_offset));
+    if (entry_eof_at > entry_times[3] && !entry_dist_taken)
+      fail($sformatf("entry offset %0d: DIST_MAX written before the end record missed the restarted frame", entry_offset));
+
+    // the frame after takes both new values
+    if (!entry_ratio_taken || !entry_dist_taken) begin
+      restarted = entry_frame(1 - current, 1 - current);
+      kp_next = field(restarted, FIELD_KP_START);
+      kp_stop = kp_end(restarted);
+      next_frame(restarted, 1'b0);
+      complete_frame(restarted);
+    end
+  endtask
+
+  // ---------------------------------------------------------------- sweep
+  task automatic entry_sweep();
+    longint length;
+    int     write_hcycles;
+    int     first_offset;
+    int     last_offset;
+    real    shift;
+    real    eof_base;
+    real    needed;
+    real    first_times [4];
+    longint eof_step;
+    longint ready_latency;
+    int     taken [2][ENTRY_POINT_LIMIT];
+    int     points;
+    int     certain_old [2];
+    int     certain_new [2];
+    int     changes [2];
+    string  names [2];
+
+    names = '{"RATIO", "DIST_MAX"};
+    entry_ratio_value[0] = field(entry_frame(0, 0), FIELD_RATIO);
+    entry_ratio_value[1] = field(entry_frame(1, 0), FIELD_RATIO);
+    entry_dist_value[0] = field(entry_frame(0, 0), FIELD_DIST_MAX);
+    entry_dist_value[1] = field(entry_frame(0, 1), FIELD_DIST_MAX);
+    entry_point_count = 0;
+    configure(entry_frame(0, 0));
+
+    // length of one write bounds the hclk edges of a first point
+    @(posedge hclk);
+    length = hcycle;
+    reg_write(REG_RATIO, entry_ratio_value[0]);
+    length = hcycle - length;
+    write_hcycles = 1;
+    entry_edges = write_hcycles + 2 * int'(length + 2);
+
+    // first point: end record after both writes, which act on the restarted frame
+    entry_point(0, write_hcycles, 1'b1);
+    eof_step = entry_eof_offset - entry_offset;
+    ready_latency = entry_ready_latency;
+
+    // later writes, so that ENTRY_ROOM points lie before the first certain one
+    needed = real'(ready_latency + eof_step + ENTRY_ROOM + 2) * clock_period_ns;
+    if (entry_times[0] < needed)
+      write_hcycles += int'($ceil((needed - entry_times[0]) / HCLK_PERIOD_NS));
+    shift = real'(write_hcycles - 1) * HCLK_PERIOD_NS;
+    entry_edges = int'($ceil((entry_times[3] + shift) / HCLK_PERIOD_NS)) + 2;
+
+    // offsets from ENTRY_ROOM before the last certain old one to ENTRY_ROOM
+    // after the first certain new one, with a cycle kept for the phase
+    eof_base = entry_eof_at - real'(entry_offset) * clock_period_ns + entry_phase;
+    first_offset = int'($floor((entry_times[0] + shift - real'(ready_latency) * clock_period_ns - eof_base)
+                               / clock_period_ns)) - ENTRY_ROOM;
+    last_offset = int'($ceil((entry_times[3] + shift + HCLK_PERIOD_NS - eof_base) / clock_period_ns)) + ENTRY_ROOM + 1;
+    note($sformatf("entry sweep: period %0.4f ns, writes %0d hclk cycles after the anchor, end record step %0d, kp_ready %0d cycles after it, offsets %0d to %0d",
+                   clock_period_ns, write_hcycles, eof_step, ready_latency, first_offset, last_offset));
+    if (first_offset < 1 || last_offset - first_offset + 1 > ENTRY_POINT_LIMIT) begin
+      finish_fail($sformatf("entry sweep: offsets %0d to %0d", first_offset, last_offset));
+      return;
+    end
+
+    points = 0;
+    certain_old = '{0, 0};
+    certain_new = '{0, 0};
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      entry_point(offset, write_hcycles, offset == first_offset);
+      if (offset == first_offset)
+        first_times = entry_times;
+
+      // same crossing cycles, a step of one cycle and a fixed latency
+      foreach (entry_times[i])
+        if (entry_times[i] - first_times[i] > HCLK_PERIOD_NS / 2.0 || first_times[i] - entry_times[i] > HCLK_PERIOD_NS / 2.0)
+          fail($sformatf("entry offset %0d: write event %0d at %0.3f ns from the anchor, %0.3f ns at the first",
+                         offset, i, entry_times[i], first_times[i]));
+      if (entry_eof_offset - offset != eof_step)
+        fail($sformatf("entry offset %0d: end record %0d cycles after the anchor", offset, entry_eof_offset));
+      if (entry_ready_latency != ready_latency)
+        fail($sformatf("entry offset %0d: kp_ready rose %0d cycles after the end record, %0d at the first",
+                       offset, entry_ready_latency, ready_latency));
+
+      taken[0][points] = entry_ratio_taken;
+      taken[1][points] = entry_dist_taken;
+      points++;
+      for (int register_index = 0; register_index < 2; register_index++) begin
+        certain_old[register_index] += entry_ready_at < entry_times[2 * register_index];
+        certain_new[register_index] += entry_eof_at > entry_times[2 * register_index + 1];
+      end
+    end
+
+    // one change from old to new, inside the points the rules leave free
+    for (int register_index = 0; register_index < 2; register_index++) begin
+      changes[register_index] = 0;
+      for (int i = 1; i < points; i++)
+        changes[register_index] += taken[register_index][i] != taken[register_index][i - 1];
+      note($sformatf("entry sweep: %s %0d points, %0d certain old, %0d certain new, %0d changes", names[register_index],
+                     points, certain_old[register_index], certain_new[register_index],
+                     changes[register_index]));
+      if (certain_old[register_index] < ENTRY_ROOM || certain_new[register_index] < ENTRY_ROOM)
+        fail($sformatf("%s sweep: %0d points certain old and %0d certain new, fewer than %0d on a side",
+                       names[register_index], certain_old[register_index], certain_new[register_index], ENTRY_ROOM));
+      if (changes[register_index] != 1 || taken[register_index][0] != 0
+          || taken[register_index][points - 1] != 1)
+        fail($sformatf("%s sweep: %0d changes, first %s, last %s, not one change from old to new",
+                       names[register_index], changes[register_index],
+                       taken[register_index][0] ? "new" : "old",
+                       taken[register_index][points - 1] ? "new" : "old"));
+    end
   endtask
 
   // ==========================================================================
@@ -2119,7 +2561,7 @@
     reg_write(REG_GATE_THR, 32'hFFFF_FFFF);
     reg_expect(REG_GATE_THR, 32'hFFFF, "GATE_THR width");
     reg_write(REG_RATIO, 32'hFFFF_FFFF);
-    reg_expect(REG_RATIO, 32'hFF, "RATIO width");
+    reg_expect(REG_RATIO, 32'h1FF, "RATIO width");
     reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
     reg_expect(REG_IRQ_EN, 32'h1, "IRQ_EN width");
     reg_write(REG_DIST_MAX, 32'hFFFF_FFFF);
@@ -2130,7 +2572,7 @@
     reg_expect(REG_GRID, 32'h0, "GRID reserved bits");
     reg_write(REG_GATE_THR, 32'hFFFF_0000);
     reg_expect(REG_GATE_THR, 32'h0, "GATE_THR reserved bits");
-    reg_write(REG_RATIO, 32'hFFFF_FF00);
+    reg_write(REG_RATIO, 32'hFFFF_FE00);
     reg_expect(REG_RATIO, 32'h0, "RATIO reserved bits");
     reg_write(REG_IRQ_EN, 32'hFFFF_FFFE);
     reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN reserved bits");
@@ -2145,13 +2587,17 @@
     reg_write(REG_GATE_THR, 32'hABCD_8421);
     reg_expect(REG_GATE_THR, 32'h8421, "GATE_THR");
     reg_write(REG_RATIO, 32'h0000_015A);
-    reg_expect(REG_RATIO, 32'h5A, "RATIO");
+    reg_expect(REG_RATIO, 32'h15A, "RATIO");
+    reg_write(REG_RATIO, 32'hFFFF_FEA5);
+    reg_expect(REG_RATIO, 32'hA5, "RATIO");
+    reg_write(REG_RATIO, 32'h0000_0300);
+    reg_expect(REG_RATIO, REJECT_SINGLE, "RATIO.REJECT_SINGLE alone");
     reg_write(REG_DIST_MAX, 32'h002A_5A5A);
     reg_expect(REG_DIST_MAX, 32'h002A_5A5A, "DIST_MAX");
     reg_write(REG_DIST_MAX, 32'hFFD5_A5A5);
     reg_expect(REG_DIST_MAX, 32'h0015_A5A5, "DIST_MAX");
     reg_expect(REG_GRID, 32'h12, "GRID after DIST_MAX writes");
-    reg_expect(REG_RATIO, 32'h5A, "RATIO after DIST_MAX writes");
+    reg_expect(REG_RATIO, REJECT_SINGLE, "RATIO after DIST_MAX writes");
 
     // read-only registers ignore writes
     reg_write(REG_ID, 32'h0);
@@ -2256,6 +2702,7 @@
     reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN after the core reset");
     reg_expect(REG_STATUS, 32'h0, "STATUS after the core reset");
     reg_expect(REG_DIST_MAX, NO_CEILING, "DIST_MAX after the core reset");
+    reg_expect(REG_RATIO, 32'h0, "RATIO after the core reset");
   endtask
 
   // ==========================================================================
@@ -2379,7 +2826,8 @@
       "frames":       test_frames();
       "ceiling":      test_frame_sequence();
       "gate_corners": test_frame_sequence();
-      "conflict":     test_frame_sequence();
+      "conflict":     test_conflict();
+      "reject":       test_frame_sequence();
       "chain":        test_chain();
       "core_reset":   test_core_reset();
       "fabric_reset": test_fabric_reset();
--- a/tests/gen_cases.py	2026-12-24 17:06:27.772163666 +0000
+++ b/tests/gen_cases.py	2026-12-24 17:06:27.781018219 +0000
@@ -9,6 +9,7 @@
 import pathlib
 import random
 import sys
+from dataclasses import replace
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT))
@@ -46,6 +47,7 @@
 FLAG_IRQ           = 1 << 7
 FLAG_CONFIG_MATCH  = 1 << 8        # early configuration checked to land in Match
 FLAG_CONFIG_FINAL  = 1 << 9        # next frame's configuration written in Final
+FLAG_RATIO_RESET   = 1 << 10       # RATIO left at its reset value
 
 # ============================================================================
 # Fixed point and descriptors
@@ -282,7 +284,8 @@
                 res_lines.append(f"{record:016x}")
 
         counters = frame.result.counters
-        row = [frame.grid_word(), frame.cfg.gate_thr, frame.cfg.ratio, frame.flags,
+        ratio_word = frame.cfg.ratio | (frame.cfg.reject_single << 8)
+        row = [frame.grid_word(), frame.cfg.gate_thr, ratio_word, frame.flags,
                kp_start, len(kp_lines) - kp_start,
                lm_start, len(lm_lines) - lm_start,
                res_start, len(res_lines) - res_start,
@@ -1199,6 +1202,165 @@
 
 
 # ============================================================================
+# reject: single-candidate landmarks refused by RATIO.REJECT_SINGLE
+# ============================================================================
+
+class RejectPlan:
+    # Keypoints stand in 64-pixel cells along the rows. A landmark over one
+    # cell sits at its centre with a zero gate, so its candidates are exactly
+    # that cell's keypoints. One over two cells sits on their common edge
+    # with a half-width of 8 pixels.
+    def __init__(self, rng):
+        self.rng = rng
+        self.cells = []
+        self.landmarks = []
+
+    def cell(self, descriptors):
+        self.cells.append([list(desc) for desc in descriptors])
+        return len(self.cells) - 1
+
+    def cell_pair(self, first, second):
+        if len(self.cells) % 16 == 15:
+            self.cell([])
+        return self.cell(first), self.cell(second)
+
+    def over(self, cell, desc, span=1):
+        self.landmarks.append((cell, span, list(desc)))
+        return len(self.landmarks) - 1
+
+    def single(self, dist):
+        keypoint, landmark = pair_at_distance(self.rng, dist)
+        return self.over(self.cell([keypoint]), landmark)
+
+    def double(self, d1, d2):
+        landmark = extreme_descriptor(self.rng)
+        keypoints = [descriptor_at(self.rng, landmark, d1), descriptor_at(self.rng, landmark, d2)]
+        self.rng.shuffle(keypoints)
+        return self.over(self.cell(keypoints), landmark)
+
+    def held(self, single, other, single_first):
+        # a single and a two-cell landmark with the same best keypoint; the
+        # nearer of the two holds its entry
+        keypoint = extreme_descriptor(self.rng)
+        other_desc = descriptor_at(self.rng, keypoint, other)
+        first, _ = self.cell_pair([keypoint], [farthest_descriptor(other_desc)])
+        single_desc = descriptor_at(self.rng, keypoint, single)
+        if single_first:
+            self.over(first, single_desc)
+        self.over(first, other_desc, span=2)
+        if not single_first:
+            self.over(first, single_desc)
+
+    def empty(self):
+        return self.over(self.cell([]), random_descriptor(self.rng))
+
+    def keypoints(self):
+        keypoints = []
+        for cell, descriptors in enumerate(self.cells):
+            row, column = divmod(cell, 16)
+            for slot, desc in enumerate(descriptors):
+                keypoints.append(Keypoint(x=fixed(64 * column + 8 + 6 * slot), y=fixed(64 * row + 24), desc=desc))
+        return keypoints
+
+    def frame(self, ratio, reject_single, flags=0, others=(), instance=0, dist_max=DISTANCE_NONE,
+              landmarks=True):
+        cfg = Config(sx=6, sy=6, gate_thr=0, ratio=ratio, dist_max=dist_max, reject_single=reject_single)
+        placed = []
+        for cell, span, desc in self.landmarks if landmarks else ():
+            row, column = divmod(cell, 16)
+            u = 64 * column + (64 if span == 2 else 32)
+            placed.append(Landmark(u=fixed(u), v=fixed(64 * row + 32), hw_x=fixed(8) if span == 2 else 0,
+                                   hw_y=0, a=0, b=0, c=0, desc=desc))
+        frame = Frame(cfg, self.keypoints(), placed, others, flags=flags, own_end=landmarks,
+                      expect_records=landmarks)
+
+        # every candidate enters the conflict table, and the flag only removes
+        # the pairs of one-candidate landmarks
+        if landmarks:
+            kept = Frame(replace(cfg, reject_single=0), self.keypoints(), placed).result
+            result = frame.result
+            singles = {index for index, entry in enumerate(kept.lm_results) if entry["candidates"] == 1}
+            assert result.conflict == kept.conflict and result.candidates == kept.candidates
+            removed = singles if reject_single else set()
+            assert result.pairs == [p for p in kept.pairs if p[0] not in removed]
+        return frame
+
+
+def reject_plan(rng):
+    plan = RejectPlan(rng)
+    # the largest distance fails 256 d1 <= 200 d2 against an empty second
+    for dist in (0, 1, rng.randint(2, 60000), LARGEST_DISTANCE, rng.randint(60000, 3000000)):
+        plan.single(dist)
+    plan.held(900, 1600, True)
+    plan.held(2500, 2501, False)
+    plan.held(3000, 700, True)
+    plan.held(40, 39, False)
+    plan.double(25 * 16, 32 * 16)
+    plan.double(25 * 16 + 1, 32 * 16)
+    plan.double(0, 0)
+    plan.double(100, 100000)
+    plan.empty()
+    plan.single(rng.randint(1, 20000))
+    plan.held(rng.randint(1, 5000), rng.randint(5001, 9000), rng.random() < 0.5)
+    plan.empty()
+    return plan
+
+
+def reject_frames(rng, instance):
+    frames = []
+
+    # the flag set in Match is used only by the next frame, and cleared in Final likewise
+    plan = reject_plan(rng)
+    frames.append(plan.frame(200, 0, flags=FLAG_EARLY_CONFIG | FLAG_CONFIG_MATCH,
+                             others=other_records(rng, instance, 4)))
+    frames.append(plan.frame(200, 1, flags=FLAG_CONFIG_FINAL))
+    frames.append(plan.frame(200, 0))
+    singles = [p for p in frames[0].result.pairs if frames[0].result.lm_results[p[0]]["candidates"] == 1]
+    assert len(singles) >= 6
+    assert frames[1].result.counters["match_count"] == frames[0].result.counters["match_count"] - len(singles)
+    assert frames[2].result.records == frames[0].result.records
+
+    # ratio at both ends, with the flag set
+    plan = reject_plan(rng)
+    for _ in range(4):
+        plan.double(255 * 20, 256 * 20)
+        plan.double(255 * 20 + 1, 256 * 20)
+    frames.append(plan.frame(255, 1))
+    frames.append(plan.frame(0, 1))
+    assert frames[-1].result.counters["match_count"] >= 1
+    return frames
+
+
+def reject_reset_frames(rng, instance):
+    # the flag set in a frame cut by a core reset, then RATIO left at its reset value
+    plan = reject_plan(rng)
+    for _ in range(6):
+        plan.double(rng.randint(0, 3000), rng.randint(3000, 9000))
+    cut = plan.frame(180, 1, others=other_records(rng, instance, 4))
+    cut.expect_records = False
+    after = plan.frame(0, 0, flags=FLAG_RATIO_RESET)
+    assert after.result.counters["match_count"] >= 6
+    return [cut, after]
+
+
+def entry_frames(rng):
+    # Frame A is aborted in Match; the bench sends its landmark end record
+    # itself. The restarted frame's records tell which RATIO and DIST_MAX
+    # values its Load copied: each of the four pairs gives another count.
+    plan = RejectPlan(rng)
+    plan.single(1000)
+    plan.single(9000)
+    plan.double(3000, 6000)
+    plan.double(6000, 30000)
+    frames = [plan.frame(192, 0, landmarks=False)]
+    for ratio, reject_single, dist_max in ((192, 0, DISTANCE_NONE), (64, 1, DISTANCE_NONE), (192, 0, 5000),
+                                           (64, 1, 5000)):
+        frames.append(plan.frame(ratio, reject_single, dist_max=dist_max))
+    assert [f.result.counters["match_count"] for f in frames[1:]] == [4, 1, 2, 0]
+    return frames
+
+
+# ============================================================================
 # Runs
 # ============================================================================
 
@@ -1215,15 +1377,16 @@
         ("gate_corners", 3, lambda rng: gate_corner_frames(rng)),
         ("conflict",     0, lambda rng: conflict_frames(rng)),
         ("chain",        1, lambda rng: chain_frames(rng, 1)),
-        ("core_reset",   2, lambda rng: reset_frames(rng, 2, 4)),
+        ("core_reset",   2, lambda rng: reset_frames(rng, 2, 4) + reject_reset_frames(rng, 2)),
         ("fabric_reset", 3, lambda rng: reset_frames(rng, 3, 2, keypoint_count=150, landmark_count=50,
                                                      others=30)),
         ("reset_sweep",  1, lambda rng: reset_frames(rng, 1, 3, keypoint_count=20, landmark_count=6,
                                                      others=2)),
-        ("abort",        0, lambda rng: abort_frames(rng, 0)),
+        ("abort",        0, lambda rng: abort_frames(rng, 0) + entry_frames(rng)),
         ("backpressure", 2, lambda rng: backpressure_frames(rng, 2)),
         ("registers",    3, lambda rng: register_frames(rng, 3)),
         ("ceiling",      2, lambda rng: ceiling_frames(rng, 2)),
+        ("reject",       0, lambda rng: reject_frames(rng, 0)),
     ]
     files = {}
     for seed, (name, instance, build) in enumerate(runs, start=1):
