Release 2.0 mutants of the changed lines, chosen at run time by +mutant=N
Applied by tests/changed_mutants.py to a copy of the grade's RTL; each N is one line of eco/grade1200/mutants.txt.

diff -ruN a/rtl/fmu_kp_loader.sv b/rtl/fmu_kp_loader.sv
--- a/rtl/fmu_kp_loader.sv
+++ b/rtl/fmu_kp_loader.sv
@@ -77,6 +77,10 @@
     logic         take;
     logic         front_open;
     logic         back_open;
+
+    // mutant of the changed lines, chosen at run time
+    int mutant = 0;
+    initial void'($value$plusargs("mutant=%d", mutant));
     logic         consume;
     logic         back_load;
     logic         front_clock;
@@ -202,8 +206,12 @@
     // and the valid flags above say whether a beat was taken. This keeps
     // kp_valid, the latest input, off the gate enables. An entry written
     // without a beat stays invalid, and a held entry is never opened.
-    assign front_open = !front_valid || consume;
-    assign back_open  = front_valid && !consume && !back_valid;
+    assign front_open = (mutant == 1) ? 1'b0 : (mutant == 2) ? 1'b1 : (mutant == 3) ? !front_valid
+                      : (mutant == 4) ? consume : (mutant == 10) ? !(!front_valid || consume)
+                      : (mutant == 11) ? front_valid && !consume && !back_valid : !front_valid || consume;
+    assign back_open  = (mutant == 5) ? 1'b0 : (mutant == 6) ? 1'b1 : (mutant == 7) ? front_valid && !consume
+                      : (mutant == 8) ? front_valid && !back_valid : (mutant == 9) ? !consume && !back_valid
+                      : (mutant == 11) ? !front_valid || consume : front_valid && !consume && !back_valid;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
