.. ============================================================================
.. r12_base_layers.rst
.. Release 1.2: spares, decap and clock leaf on the routed release 1.1
.. ============================================================================

=============================================
r12 Spares, decap and clock leaf, release 1.2
=============================================

1 Purpose
=========

Release 1.2 changes only the base layers of the routed release 1.1: spare
cells for later metal-only fixes, decap in the free sites where the block
draws its current, and a sibling leaf buffer for the 1.1 flip-flops that
overloaded one clock leaf (Mantella-FMU Design Specification, Section 15).
Its function is that of 1.1. This run builds 1.0, 1.1 and 1.2 from a clean
checkout and signs off all three, each with its own configuration and exit
criteria, and then runs the release bars on 1.2.

2 Estimate and bounds
=====================

The change was sized from the plan before its sign-off configuration was
written (Mantella-FMU Design Specification, Section 15.5):

* 561 spare cells: 31 clusters of 15 cells and 3 tie cells, and the two
  ``hclk`` flip-flops with their tie cell.
* Two sibling leaf buffers and about ten repair buffers on the changed nets.
* No cell removed, and decap and filler counted as no cell.
* 94 new tie nets, at most four nets for each of the 64 spare flip-flops
  (leaf, scan enable, the chain net it splits and its new scan output), the
  six nets of the leaf moves and about ten of repair.

That gives about 575 cells added, none removed and 366 nets rerouted. The
goals of ``signoff/mantella_fmu_base2.toml`` bound each figure at twice its
estimate and allow no 1.1 cell to move:

==================  ========  =====  ======
Figure              Estimate  Bound  r12
==================  ========  =====  ======
cells added         575       1,150  568
cells removed       0         0      0
nets rerouted       366       732    432
cells moved         0         0      0
cells resized                        0
==================  ========  =====  ======

The sign-off command counts every net whose wires differ from 1.1, which
includes nets that the router moved around the new cells, so its 432 lies
above the 345 nets whose pins the stage changed.

3 Trials of the stage
=====================

The stage was brought up on the working build before the release run.
Each trial below changed one thing for a cause read from its log, its
picture or a sign-off report.

* The first trial put each cluster at the centre of its grid cell and the
  spare flip-flops on the leaf of the nearest flip-flop. Clusters landed in
  empty corners, decap filled every tile with any cell (46,236 decap
  cells, including large empty areas beside the banks), and hold at FF fell
  to +4.7 ps at ``u_gate.u_high_test.xy[1]`` and +4.9 ps at
  ``u_chain.west_beat[12]`` in the flow's single-corner report, whose
  capture leaves had taken spare flip-flops. Repair held to the changed
  nets can't pad such an end.
* The clusters then went to the centre of their grid cell's logic, grid
  cells with fewer than 10 gates were served by their neighbours, and each
  spare flip-flop went on the leaf with the most hold room nearby, timed on
  the extracted 1.1 layout, beside a flip-flop of that leaf. Decap went
  into the tiles that draw 95% of the charge. Hold at FF came back to the
  1.1 figures, with no flop end under the 7 ps margin.
* The first sign-off run of the stage failed on its structure check (31
  spare clock gates with an open clock input, design review row 30) and its
  frozen logic check (53 flip-flops whose scan input now comes from a
  spare, row 31). After the review, the stage ties every spare input but a
  spare flip-flop's clock, scan input and scan enable, and stops on an open
  one, adds two spare flip-flops for ``hclk`` (row 32), counts 3 ps of hold
  room for each spare on a leaf (row 34) and spreads an SRAM's power over
  the tiles that it visits (row 35). The configuration lists the 62
  flip-flops that follow a spare.

The third sign-off run of the working build passed every check but
``record``, which had no row for the configuration yet. ``--record`` on the
same build then passed 30 checks, and its figures were committed as
``acc2eae``. That build was made before a comment-only edit of
``flow/base2/eco.tcl``. The release run below rebuilt it from the committed
script, and its record check compares the two.

4 Runs
======

``make signoff-all`` ran on a clean checkout of ``acc2eae`` beside the
locked limits, with 8 threads for the layouts and 12 for each sign-off run.
It took 57 minutes, of which the three sign-off runs took 15, 14 and 17.
All 51 steps passed:

.. code-block:: text

   pass  flow  (146 s)
   pass  handoff  (45 s)
   pass  floorplan  (1 s)
   pass  routed  (11 s)
   pass  bumps  (0 s)
   pass  clocks  (0 s)
   pass  slvt  (2 s)
   pass  xcheck  (1 s)
   pass  scan_shift  (2 s)
   pass  twins  (0 s)
   pass  models  (21 s)
   pass  chain  (1 s)
   pass  hold_budget  (6 s)
   pass  chain_hops  (3 s)
   pass  signoff  (919 s)
   SIGNOFF PASS mantella_fmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pass  hold_offset  (3 s)
   pass  criteria  (0 s)
   exit criteria: 23 of 23 met
   pass  eco1_flow  (89 s)
   pass  eco1_handoff  (53 s)
   pass  eco1_removed  (1 s)
   pass  eco1_routed  (12 s)
   pass  eco1_bumps  (0 s)
   pass  eco1_clocks  (0 s)
   pass  eco1_slvt  (2 s)
   pass  eco1_xcheck  (1 s)
   pass  eco1_scan_shift  (2 s)
   pass  eco1_twins  (0 s)
   pass  eco1_models  (22 s)
   pass  eco1_chain  (3 s)
   pass  eco1_hold_budget  (7 s)
   pass  eco1_chain_hops  (6 s)
   pass  eco1_signoff  (857 s)
   SIGNOFF PASS mantella_fmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pass  eco1_hold_offset  (4 s)
   pass  eco1_criteria  (0 s)
   exit criteria: 23 of 23 met
   pass  base2_flow  (91 s)
   pass  base2_coverage  (5 s)
   pass  base2_handoff  (50 s)
   pass  base2_routed  (7 s)
   pass  base2_bumps  (0 s)
   pass  base2_clocks  (0 s)
   pass  base2_slvt  (1 s)
   pass  base2_xcheck  (1 s)
   pass  base2_scan_shift  (2 s)
   pass  base2_twins  (0 s)
   pass  base2_models  (21 s)
   pass  base2_chain  (2 s)
   pass  base2_hold_budget  (7 s)
   pass  base2_chain_hops  (5 s)
   pass  base2_signoff  (1018 s)
   SIGNOFF PASS mantella_fmu_base2: 31 passed; not applicable: antenna, levels, faults
   pass  base2_hold_offset  (5 s)
   pass  base2_criteria  (0 s)
   exit criteria: 23 of 23 met
   signoff steps: 51 passed, 0 failed

The three configurations give SIGNOFF PASS in both modes at SS, TT and FF,
with the lock check passed. The 1.0 and 1.1 figures equal those of r11, so
both releases stay buildable. The 1.2 figures equal those that ``--record``
wrote from the working build, so the comment-only edit changed nothing.

.. image:: images/r12_base.png

The picture is drawn by ``flow/base2/picture.py`` from the DEF of the 1.2
stage: the cells in grey, the SRAMs in blue, decap in green and the spare
cells in red, drawn larger than their size. The clusters stand among the
logic of the lanes, the gate, the fetcher, the tracker and the final pass,
and the spare flip-flops beside flip-flops of their leaves. Decap covers
the logic and the channels between the banks' pin edges. The north-east
and west edges, which hold only repeaters, and the empty rows around the
banks keep filler.

5 ECO stage
===========

The stage's log (``build/base2/flow/eco/eco.log``) of the release run:

.. code-block:: text

   leaf: largest load before release 1.1 is 30
   leaf: clknet_leaf_205_clk_trunk_centre_net 39 -> 19 sinks, 20 flops of 1.1 on clkbuf_leaf_205_clk_trunk_centre_net_release_1_1
   leaf: clknet_leaf_2_hclk 34 -> 29 sinks, 5 flops of 1.1 on clkbuf_leaf_2_hclk_release_1_1
   spare: 31 clusters on a 10 x 5 grid, pitch 27.70 x 27.49 um
   spare: 561 cells, 64 flops
   change: 340 nets to route again
   repair round 1: 345 changed nets
   routed: 4051 ends of changed nets, worst setup 29.5 ps, worst hold 7.7 ps
   change: 0 cells of 1.1 moved, resized or removed
   decap: 143 of 222 tiles hold 95.1% of the charge, 118.02 pC of 124.14 pC a cycle
   decap: 31938 cells, 7203.1 um2 in 143 tiles of 10 um
   change: 568 cells added, 345 nets changed

The router ended with no violation. No changed end missed the margins after
routing, so one repair round served. The charge in the decap lines is the
stage's own estimate at SS with vectorless activity, which only ranks the
tiles; the workload draws 21.3 pC a cycle in the standard cells at TT. The hold room before and after, on
the extracted layouts with both corners loaded (``hold_before.log`` and
``hold_after.log``):

.. code-block:: text

   hold: 16866 flop ends, 1 under the ECO margin of 7 ps
     u_tracker.read_kp\[1\]$_DFFE_PP_/SI     5.89 ps  clknet_leaf_205_clk_trunk_centre_net
   hold: 16930 flop ends, 0 under the ECO margin of 7 ps
   watch: u_tracker.read_kp[1]$_DFFE_PP_/SI   hold  11.17 ps

The 61 leaves that took a spare lost up to 5.5 ps of hold room, and the
least room left on such a leaf is 8.2 ps. The 568 added cells are the 561
spares, the two sibling leaf buffers and five hold delay cells, on the scan
hops into and out of the spares. The coverage check
(``make base2-coverage``) found every one of the 23,642 logic gates and
registers within 31.8 um of each gate type, the clock gate and a tie cell
(limit 35 um), and within 55.4 um of a spare flip-flop (limit 70 um). Its
own tests in CI (``tests/test_spare_coverage.py``) see it fail on a cell
out of reach, a missing type, a flip-flop beyond the gate distance and an
unknown cell.

6 Before and after
==================

Sign-off figures of the 1.1 and the 1.2 configuration on the release run's
databases, and the flow's own figures where named:

==================================  ====================  ====================
Figure                              1.1                   1.2
==================================  ====================  ====================
setup slack, func SS                +31.49 ps             +31.08 ps
hold slack, func SS                 +18.58 ps             +18.57 ps
hold slack, func FF                 +3.56 ps              +3.52 ps
setup slack, shift SS               +274.82 ps            +275.69 ps
placed cells                        35,068                35,636
registers, clock gates              8,455, 30             8,519, 61
register area                       3,086.3 um2           3,109.7 um2
clock gate area                     17.7 um2              26.3 um2
logic cells                         26,583                27,056
logic area                          2,826.5 um2           2,873.0 um2
cell area                           5,930.6 um2           6,009.0 um2
spare cells                         0                     561
decap cells and area                0                     31,938, 7,203.1 um2
decap capacitance at TT             0                     117.2 pF
decap leakage at TT                 0                     0.49 uW (simulator)
utilization (sign-off, no decap)    51.86%                52.07%
power (workload, TT)                50.55 mW              50.67 mW (estimate)
leakage power                       1.100 mW              1.101 mW
clock power                         3.245 mW              3.274 mW
static IR drop                      2.360%                2.362% (estimate)
leaf 205 pins                       39                    19, and 20 on its
                                                          sibling
read_kp[1]/SI hold, flow FF         +5.89 ps              +11.17 ps
read_kp[1]/SI hold, sign-off FF     +5.87 ps              +11.05 ps
clock slew (sign-off figure)        31.6 ps               24.3 ps
register skew at SS (sign-off)      20.4 ps               20.5 ps
clk insertion and skew, flow SS     219.7 to 261.1 ps,    219.7 to 261.1 ps,
                                    41.4 ps               41.4 ps
hclk insertion and skew, flow SS    64.8 to 67.0 ps,      58.7 to 66.9 ps,
                                    2.2 ps                8.2 ps
nets rerouted                       625 (on 1.0)          432 (on 1.1)
wire length                         417,189 um            418,312 um
drc markers (sampled)               0                     0
==================================  ====================  ====================

The counts and areas by kind are those of ``flow/cell_report.py`` on the
final DEFs, and the decap figures those of ``flow/decap_values.py --def``.
The spares are by type 31 each of INVx1, INVx4, BUFx2, BUFx4, NAND2x1,
NOR2x1, AOI21x1, OAI21x1, OAI22x1, XOR2x1, XNOR2x1, AO22x1 and ICGx2, 64
SDFHx1 and 94 TIELOx1, all LVT. The decap cells are 29,636 LVT, 1,473
SLVT and 829 RVT, each the flavour of the cell on its left.

The power rose by 0.11 mW. In the sign-off power report the 64 spare
flip-flops draw 0.084 mW of internal power from their clocks, the other
spares leak 0.6 uW, and the rest is the clock wire to the spares. The
kit's Liberty files have no decap cell, so the decap's 0.49 uW of leakage,
measured with ``flow/decap_values.py --def``, is not in the sign-off power.
The worst hold at FF stays on the 1.1 path, ``u_loader.front_beat[32]``
into the write data of ``u_desc_bank1``. The drc check's count of markers
that stock blocks also show rose from 48,459 to 48,792 with the added
cells, and no other marker appeared.

7 Exit criteria of 1.2
======================

``tests/exit_criteria.py`` on the 1.2 build of the release run:

.. code-block:: text

   met   setup slack, func SS                   +31.08 ps
   met   hold slack, func SS                    +18.57 ps
   met   setup slack, func TT                   +136.04 ps
   met   hold slack, func TT                    +10.42 ps
   met   setup slack, func FF                   +192.92 ps
   met   hold slack, func FF                    +3.52 ps
   met   setup slack, shift SS                  +275.69 ps
   met   hold slack, shift SS                   +18.57 ps
   met   setup slack, shift TT                  +480.19 ps
   met   hold slack, shift TT                   +10.42 ps
   met   setup slack, shift FF                  +596.66 ps
   met   hold slack, shift FF                   +3.52 ps
   met   sign-off verdict                       SIGNOFF PASS
   met   chain pin twins                        133 pairs, 0 mismatched, 0 missing
   met   model ss, worst port difference        -0.49 ps over 678 ports
   met   model tt, worst port difference        -0.58 ps over 678 ports
   met   model ff, worst port difference        -0.33 ps over 678 ports
   met   model shift_ss, worst port difference  -0.52 ps over 676 ports
   met   model shift_tt, worst port difference  -0.72 ps over 676 ports
   met   model shift_ff, worst port difference  -0.34 ps over 676 ports
   met   chain paths, setup at SS               +348.99 ps
   met   chain paths, hold at SS                +134.16 ps
   met   chain paths, hold at FF                +64.22 ps
   exit criteria: 23 of 23 met

The views were built by ``make base2-handoff base2-views`` from the 1.2
database, the twins were checked on its LEF, and the sign-off ``rebuilt``
check found the seven committed views under ``views/1.2`` equal to those
just built.

8 Release run
=============

``signoff run signoff/mantella_fmu_base2.toml --release --out
build/signoff/base2-release`` ran on the build of the release run, with its
own output folder, after ``make signoff-all``, in 17 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  slack        42 of 42 items passed, 177 s
   PASS  frozen       7 of 7 items passed, 206 s
   PASS  drc          3 of 3 items passed, 818 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mantella_fmu_base2: 31 passed; not applicable: antenna,
   levels, faults

The record check compared the run with the rows that ``--record`` wrote
from the working build, and every figure agreed. The three mutant survivors
of 1.0 stay listed in ``signoff/pending``; no check fails under them.

9 Not done
==========

The decap holds 117 pF, against the 4.7 nF that would hold a whole cycle's
charge within the 4.5 mV that the static drop leaves of the 3% budget; no
dynamic drop analysis was run, so the droop is not measured. The decap
leakage rests on the simulator's gate current, since the supply current is
resolved only to about 10 pA. The tile ranking uses vectorless activity at
SS, not the workload. The ``hclk`` sibling keeps the cell of its 29-pin
leaf for 5 pins, which clocks those registers about 6 ps early; a weaker
sibling was not tried. No metal-only fix was made with the spares, so their
reach rests on the distance derivation of Section 15.2 of the specification
and the coverage check. The SRAM timing, power and IR figures rest on the
kit's abstract models and are estimates, and the drc deck ran on a sample
of the die's windows.
