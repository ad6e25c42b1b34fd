Release 2.0 keypoint loader clock gate enables, RTL change
Applied by make after the patches of releases 1.1 and 1.3 to a copy of the 1.3 sources; the 1.3 sources stay as released.

diff -ruN a/rtl/fmu_kp_loader.sv b/rtl/fmu_kp_loader.sv
--- a/rtl/fmu_kp_loader.sv
+++ b/rtl/fmu_kp_loader.sv
@@ -75,8 +75,9 @@
     logic         front_valid_next;
     logic         back_valid_next;
     logic         take;
+    logic         front_open;
+    logic         back_open;
     logic         consume;
-    logic         front_load;
     logic         back_load;
     logic         front_clock;
     logic         back_clock;
@@ -193,11 +194,17 @@
 
     // Ready is registered, and the second entry takes the beat that arrives
     // while the first is held.
-    assign front_load       = (back_valid && consume) || (take && (!front_valid || consume));
     assign back_load        = take && front_valid && !consume;
     assign front_valid_next = front_valid ? (!consume || back_valid || take) : take;
     assign back_valid_next  = back_valid ? !consume : back_load;
 
+    // The clock gates open for every cycle in which an entry may be written,
+    // and the valid flags above say whether a beat was taken. This keeps
+    // kp_valid, the latest input, off the gate enables. An entry written
+    // without a beat stays invalid, and a held entry is never opened.
+    assign front_open = !front_valid || consume;
+    assign back_open  = front_valid && !consume && !back_valid;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             front_valid <= 1'b0;
@@ -212,14 +219,14 @@
 
     fmu_clock_gate u_front_gate (
         .clk         (clk),
-        .enable      (front_load),
+        .enable      (front_open),
         .test_enable (test_enable),
         .gclk        (front_clock)
     );
 
     fmu_clock_gate u_back_gate (
         .clk         (clk),
-        .enable      (back_load),
+        .enable      (back_open),
         .test_enable (test_enable),
         .gclk        (back_clock)
     );
