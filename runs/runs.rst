.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=========
Run Table
=========

Every run that decided something is listed in the following table, with its
record. WNS and TNS are setup figures at SS (0.63 V, 100 C) with 5% derate and
28 ps of uncertainty, from the flow's own timing report. Hold, overflow and
DRC count are given from the clock tree and routing stages on, with hold as
the worst of SS and FF. Area is the standard-cell area without taps, placed
in r01 to r03 and routed from r04 on.

=====  ===========================  ===============  ========  ========  ======  ========  =====  ==========
Run    Purpose                      Stage reached    WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Area (um2)
=====  ===========================  ===============  ========  ========  ======  ========  =====  ==========
r01    lane count, L = 16           global place     -3.6      -3.6      n/a     n/a       n/a    5286
r02    trial netlist, L = 32        global place     -7.6      -9.3      n/a     n/a       n/a    5698
r03    gate turnaround              global place     +2.5      0.0       n/a     n/a       n/a    5673
r04    first route to GDS           GDS and ECO      +31.9     0.0       +1.7    0         0      6327
r05    first sign-off run           sign-off         +38.8     0.0       -1.05   0         116    6327
r06    hold margin 12 ps            sign-off timing  +32.1     0.0       -2.71   0         n/a    n/a
r07    frozen outline               sign-off         +36.9     0.0       +2.46   1         128    6370
r08    hold cells at their cause    sign-off         +36.2     0.0       +4.39   n/a       0      5909
r09    SRAM clock at early edge     sign-off         +30.3     0.0       +3.80   1         0      5894
r10    release 1.0, clean checkout  sign-off         +30.3     0.0       +3.80   1         0      5894
r11    release 1.1, ECO on 1.0      sign-off         +31.5     0.0       +3.56   n/a       0      5931
r12    release 1.2, base on 1.1     sign-off         +31.1     0.0       +3.52   n/a       0      6009
r13    release 1.3, metal on 1.2    sign-off         +31.9     0.0       +3.31   n/a       0      6009
r14    1.3 trial at 0.8333 ns       global route     +19.2     0.0       -10.7   0         n/a    5826
r15    testbench at three periods   sign-off         +31.9     0.0       +3.31   n/a       0      6009
r16    1.3 RTL routed at 0.8333 ns  routed ECO       +13.7     0.0       +7.4    0         n/a    6010
r17    grade base, 1.3 RTL          sign-off         +49.3     0.0       +6.13   0         0      6090
r18    release 2.0 build            sign-off         +48.1     0.0       +6.20   0         0      6085
r19    all five, clean checkout     sign-off         +48.1     0.0       +6.20   0         0      6085
r20    3.0 floorplan trial          route            +41.7     0.0       -0.2    4         0      6079
r21    release 3.0 build            sign-off         +50.6     0.0       +4.82   5         0      6179
r22    all six, clean checkout      sign-off         +50.6     0.0       +4.82   5         0      6179
r23    3.1 trial                    route            +33.3     0.0       -1.0    1         0      5892
r24    release 3.1 build            sign-off         +21.2     0.0       +5.92   1         0      5940
r25    all seven, clean checkout    sign-off         +21.2     0.0       +5.92   1         0      5940
r26    CI with 3.1 mutants          CI               n/a       n/a       n/a     n/a       n/a    n/a
=====  ===========================  ===============  ========  ========  ======  ========  =====  ==========

The records are :doc:`r01_lane_count`, :doc:`r02_trial_placement`,
:doc:`r03_gate_turnaround`, :doc:`r04_first_route`,
:doc:`r05_first_signoff`, :doc:`r06_hold_margin`, which was reverted,
:doc:`r07_frozen_outline`, :doc:`r08_hold_cells`, :doc:`r09_sram_clock`,
:doc:`r10_release`, :doc:`r11_distance_ceiling`,
:doc:`r12_base_layers`, :doc:`r13_metal_fix`, :doc:`r14_grade_trial`, :doc:`r15_clock_periods`,
:doc:`r16_grade_route`, :doc:`r17_grade_base`, :doc:`r18_grade_release`,
:doc:`r19_release_all`, :doc:`r20_compact_trial`,
:doc:`r21_compact_release`, :doc:`r22_release_all`, :doc:`r23_lowpower_trial`,
:doc:`r24_lowpower_release`, :doc:`r25_release_all` and
:doc:`r26_ci_lowpower_function`. The rows r05 and r07 to r13 give the sign-off
command's own figures for the functional mode and its DRC marker count.
Row r14 is a trial at the 1.2 GHz grade's period on global routes, with
hold not yet repaired. Row r15 gives the 1.3 build of its clean run of all
four releases. Row r16 is the probe2 build of that record, at 0.8333 ns
with the flow's own timing report, and rows r17 and r18 are builds of the
grade at 0.8333 ns with the sign-off command's figures; their area leaves
out decap and counts the spare cells. Row r19 gives the 2.0 build of its
clean run of all five releases. Row r20 is the trial build of the 3.0
floorplan without spares or decap, with the flow's own timing report after
the route stage (hold before the ECO) and the overflow left by that stage's
global route. Row r21 is the 3.0 release build with the sign-off command's
figures, its area counting the spare cells and leaving out decap, and the
overflow of its route stage's global route. Row r22 gives the 3.0 build of
its clean run of all six configurations. Row r23 is the trial build of 3.1
without spares or decap, with the flow's own figures after the route stage
(hold before the ECO). Row r24 is the 3.1 release build with the sign-off
command's figures, its area counting the spare cells and leaving out
decap. Row r25 gives the 3.1 build of its clean run of all seven
configurations. Row r26 is a continuous integration run, which has no
layout figures of its own.
Rows r11 and r12 are the ECO databases of releases 1.1 and 1.2, whose
changed nets were routed incrementally, with no global-route overflow report
of the whole design. The area of r12 leaves out its decap cells, as the
sign-off figure does. The overflow of r07, r09 and r10 is that of global
routing, which detailed routing resolved, and the global route's log of r08
was not kept. The file ``signoff.csv`` holds the figures of the latest
whole sign-off run of each configuration, written by its ``--record``
option.
