.. ============================================================================
.. r11_distance_ceiling.rst
.. Release 1.1: distance ceiling as an ECO on the routed release 1.0
.. ============================================================================

=====================================
r11 Distance ceiling, release 1.1
=====================================

1 Purpose
=========

Release 1.1 adds the distance ceiling register ``DIST_MAX`` (Mantella-FMU
Interface Specification, Section 5.4) as a functional ECO on the routed
database of release 1.0, with the frozen RTL and scripts of 1.0 left as
released (Mantella-FMU Design Specification, Section 14). This run builds
1.0 and then the ECO from clean checkouts, writes the hand-off views of
both, runs the project's own checks on each and signs both off, each with
its own configuration.

2 Estimate and bounds
=====================

The change was sized from the patched RTL before the ECO stage was written
(Mantella-FMU Design Specification, Section 14.2):

* 50 new registers: the six bridge bits ``reg_wdata[21:16]`` and the
  22 bits each of ``dist_max`` and ``cfg_dist_max``.
* About 94 cells of next-state logic: six hold multiplexers for the bridge
  bits and about two cells a bit for ``dist_max`` and ``cfg_dist_max``, with
  their enables and their reset to ones.
* About 45 cells for the 22-bit compare ``d1 <= cfg_dist_max`` and about 5
  for the address decode of 0x034.
* The read path of the 22 low read-data bits takes the new term, so its
  44 or so cells are replaced (44 added, 44 removed), and about two gates of
  the ``check_pass`` next state are replaced.
* About 30 buffers for hold and fan-out.

That gives about 268 cells added and 46 removed. The rerouted nets are taken
as twice the added cells, 536. The goals of ``signoff/mantella_fmu_eco1.toml``
bound each figure at twice its estimate, and allow no 1.0 cell to move:

==================  ========  =====  ======
Figure              Estimate  Bound  r11
==================  ========  =====  ======
cells added         268       536    303
cells removed       46        92     54
nets rerouted       536       1,072  625
cells moved         0         0      0
cells resized                        0
==================  ========  =====  ======

The 303 added cells are 50 scan flip-flops (41 SDFHx1, 7 SDFHx2,
2 SDFHx3), 158 logic gates, 88 buffers and inverters (76 of them
inverters) and 7 hold delay cells, counted from the 1.0 and 1.1 netlists.
Six of the delay cells are the input buffers of ``hwdata[21:16]``, put in
as BUFx2 and swapped for delay cells by hold repair. The 54
removed cells are all read-data multiplexer gates that feed
``u_ctrl.reg_rdata``, each named with the register it feeds by
``flow/eco1/removed.py`` (step ``eco1_removed``). The ``check_pass``
next-state gate of 1.0 stayed in place, with the compare's result on two of
its inputs, so fewer cells were removed than estimated and more logic gates
were added, all within the bounds.

3 Runs
======

``make signoff`` ran twice, each time on a clean checkout beside the locked
limits, with 8 threads for the layouts and 8 for each sign-off run.

The first, on commit ``009e08e``, took 47 minutes. All of its 34 steps
passed but two: the 1.1 sign-off run ended in SIGNOFF FAIL on its
``record`` check alone, because ``runs/signoff.csv`` had no row for
``mantella_fmu_eco1`` yet, and the 1.1 exit criteria missed only the
verdict. The 1.1 sign-off was then run once with ``--record`` on that build
(SIGNOFF PASS, 29 passed, 16 minutes), and the file it wrote was committed
as ``06a6057``.

The second, on commit ``06a6057``, took 43 minutes, of which the two
sign-off runs took 16 and 18. All 34 steps passed:

.. code-block:: text

   pass  flow  (147 s)
   pass  handoff  (46 s)
   pass  floorplan  (2 s)
   pass  routed  (8 s)
   pass  bumps  (1 s)
   pass  clocks  (0 s)
   pass  slvt  (1 s)
   pass  xcheck  (1 s)
   pass  scan_shift  (1 s)
   pass  twins  (0 s)
   pass  models  (16 s)
   pass  chain  (1 s)
   pass  hold_budget  (4 s)
   pass  chain_hops  (3 s)
   pass  signoff  (988 s)
   SIGNOFF PASS mantella_fmu: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   pass  hold_offset  (4 s)
   pass  criteria  (0 s)
   exit criteria: 23 of 23 met
   pass  eco1_flow  (103 s)
   pass  eco1_handoff  (48 s)
   pass  eco1_removed  (1 s)
   pass  eco1_routed  (9 s)
   pass  eco1_bumps  (0 s)
   pass  eco1_clocks  (0 s)
   pass  eco1_slvt  (2 s)
   pass  eco1_xcheck  (1 s)
   pass  eco1_scan_shift  (2 s)
   pass  eco1_twins  (0 s)
   pass  eco1_models  (18 s)
   pass  eco1_chain  (2 s)
   pass  eco1_hold_budget  (5 s)
   pass  eco1_chain_hops  (5 s)
   pass  eco1_signoff  (1104 s)
   SIGNOFF PASS mantella_fmu_eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   pass  eco1_hold_offset  (4 s)
   pass  eco1_criteria  (0 s)
   exit criteria: 23 of 23 met
   signoff steps: 34 passed, 0 failed

Both configurations give SIGNOFF PASS in both modes at SS, TT and FF, with
the lock check passed. The 1.0 figures equal those of r10, so release 1.0
stays buildable. The two builds gave the same ECO DEF and picture, and the
same sign-off figures but the simulator's run time. The figures below are
those of the second run.

.. image:: images/r11_eco.png

The picture is drawn by ``flow/eco1/picture.py`` from the ECO's DEF: the
cells of 1.0 in grey, the SRAMs in blue and the 303 added cells in red,
drawn larger than their size. They sit next to the register file, the bus
bridge and the final pass, in the upper middle of the core.

4 ECO stage
===========

The stage (``make eco1``, ``flow/eco1/eco.tcl``) read the routed 1.0
database, brought it to the target netlist (the synthesized 1.1 RTL with
the 1.0 scan chains written into it), made the 50 new registers scan
flip-flops on the clock leaf of their nearest scan flip-flop, stitched each
into that flip-flop's chain, buffered the six newly read inputs, locked
every 1.0 cell while the new ones were legalized, rerouted the changed nets
incrementally, repaired setup and hold on the changed nets only, and redid
fill and GDS. Its log ends:

.. code-block:: text

   change: 274 cells new, 54 removed
   change: 6 input buffers
   change: 527 nets to route again
   repair round 1: 549 changed nets
   routed: 791 ends of changed nets, worst setup 156.4 ps, worst hold 5.8 ps
   repair round 2: 550 changed nets
   change: 0 cells of 1.0 moved or resized
   change: 303 cells added, 54 removed, 550 nets changed

The router ended both rounds with no violation. The second round ran
because the worst hold of the changed nets' ends, 5.8 ps at FF, was under
the ECO hold margin of 7 ps (Mantella-FMU Design Specification,
Section 9.1). It added one delay cell and reported that it could not bring
every hold check within the margin. The end left under the margin is the
scan input of ``u_tracker.read_kp[1]``, at +5.9 ps in the flow and
+5.87 ps at sign-off at FF, against +10.95 ps in the 1.0 flow. Its data
path, net ``_02109_`` from ``u_tracker.result_lm_index[6]``, is unchanged,
but its capture clock leaf is not: the nearest-leaf rule hung 20 of the 50
new flip-flops on ``clknet_leaf_205_clk_trunk_centre_net`` (8 on the next
busiest leaf), which doubled that leaf's load from 20 to 40 pins. A later
capture clock on that leaf is the cause read from the netlists; the clock
arrival itself was not reported here. Repair held to the changed nets can't add delay on an
unchanged data path, so the end stays under the flow's margin. It meets
hold at sign-off, and the sign-off clock slew figure rose from 24.2 to
31.6 ps with the clock checks passed. Spreading the new flip-flops over neighbouring
leaves, or a buffer of their own on that leaf, would keep the margin; that
was not tried in this run.

The chains after stitching, from the same log, are those of the Mantella-FMU
Design Specification, Section 11: chains 0 to 11 with 555 flip-flops, 12
with 561, 13 with 592, 14 with 549 and the ``hclk`` chain 15 with 87, 8,449
scan flip-flops in all, 50 more than in 1.0. The routed floorplan check and
the chain table of the shift simulation both found every flip-flop but the
six of the reset synchronizers on a chain, and the shift simulation of the
ECO netlist passed all 16 chains. The equivalence check of the flow
(``make eco1-equivalence``) proved the ECO netlist equal to the 1.1 RTL in
functional mode. The sign-off ``equiv`` check passed on the ECO netlist
against the synthesis of the 1.1 RTL, and its ``rtl`` check passed on that
synthesis against the 1.1 RTL, with 273 of 26,943 compare points resting on
20,000 random cycles rather than a proof (271 of 26,793 in 1.0).

5 Before and after
==================

Sign-off figures of the 1.0 configuration and of the 1.1 configuration on
the two databases of the second run:

==============================  ==================  ==================
Figure                          1.0                 1.1
==============================  ==================  ==================
setup slack, func SS            +30.30 ps           +31.49 ps
hold slack, func SS             +18.67 ps           +18.58 ps
hold slack, func FF             +3.80 ps            +3.56 ps
setup slack, shift SS           +325.88 ps          +274.82 ps
placed cells                    34,819              35,068
registers                       8,405               8,455
cell area                       5,893.6 um2         5,930.6 um2
utilization                     51.76%              51.86%
power (workload, TT)            50.50 mW            50.55 mW (estimate)
static IR drop                  2.358%              2.360% (estimate)
wire length                     410,570 um          417,189 um
vias                            382,777             386,741
drc markers (sampled)           0                   0
register skew at SS             20.3 ps             20.4 ps
clock slew (sign-off figure)    24.2 ps             31.6 ps
lane-cycles a candidate         65.82               65.82
mutants                         93.3%, 95% control  93.3%, 95% control
line and branch coverage        99.6%, 99.4%        99.6%, 99.4%
==============================  ==================  ==================

The worst hold at FF stays on the same 1.0 path, ``u_loader.front_beat[32]``
into the write data of ``u_desc_bank1``, whose cells the ECO did not touch;
its slack moved by 0.24 ps. The worst functional setup at SS is
the same 1.0 path in both, from ``kp_data[255]`` into ``u_loader.kp_ready``.
Shift-mode setup at SS fell by 51 ps: its worst path is now a new one, from
the bridge's ``reg_addr[0]`` into ``u_ctrl.dist_max[20]``, a crossing under
the same 937.5 ps maximum delay as the path from ``reg_addr[2]`` into
``u_ctrl.cfg_sy[1]`` that was worst in 1.0.

The mutants, coverage and bench figures are those of the patched bench: the
three 1.0 survivors, argued equivalent in ``signoff/pending``, are the only
ones, and no mutant of the ceiling survived.

6 Exit criteria of 1.1
======================

``tests/exit_criteria.py`` on the ECO's build of the second run:

.. code-block:: text

   met   setup slack, func SS                   +31.49 ps
   met   hold slack, func SS                    +18.58 ps
   met   setup slack, func TT                   +136.16 ps
   met   hold slack, func TT                    +10.42 ps
   met   setup slack, func FF                   +194.83 ps
   met   hold slack, func FF                    +3.56 ps
   met   setup slack, shift SS                  +274.82 ps
   met   hold slack, shift SS                   +18.58 ps
   met   setup slack, shift TT                  +479.63 ps
   met   hold slack, shift TT                   +10.42 ps
   met   setup slack, shift FF                  +597.10 ps
   met   hold slack, shift FF                   +3.56 ps
   met   sign-off verdict                       SIGNOFF PASS
   met   chain pin twins                        133 pairs, 0 mismatched, 0 missing
   met   model ss, worst port difference        -0.49 ps over 678 ports
   met   model tt, worst port difference        -0.58 ps over 678 ports
   met   model ff, worst port difference        -0.33 ps over 678 ports
   met   model shift_ss, worst port difference  -0.52 ps over 676 ports
   met   model shift_tt, worst port difference  -0.72 ps over 676 ports
   met   model shift_ff, worst port difference  -0.34 ps over 676 ports
   met   chain paths, setup at SS               +349.86 ps
   met   chain paths, hold at SS                +134.00 ps
   met   chain paths, hold at FF                +64.27 ps
   exit criteria: 23 of 23 met

The models compare six more ports than those of 1.0 (678 against 672), the
arcs of ``hwdata[21:16]``. The hand-off views (GDS, LEF, Liberty at SS, TT
and FF in both modes, netlist, SPEF and SDC) were built by ``make
eco1-handoff`` from the ECO database, and the twins were checked on its LEF.

7 Record and release run
========================

``signoff run signoff/mantella_fmu_eco1.toml --release --out
build/signoff/eco1-release`` ran once on the build of the second run, with
its own output folder, after ``make signoff``, in 14 minutes:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mantella_fmu_eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

The record check compared the run with the row that ``--record`` wrote
after the first run, and every figure agreed. The three mutant survivors of
1.0 stay listed in ``signoff/pending``; no check fails under them, so they
do not bar the release. The release run of the 1.0 configuration is that of
r10, on the same 1.0 layout.


8 Not done
==========

No test places a ``DIST_MAX`` write in the cycle of the Load entry that
ends an abort (design review, row 28). The SRAM timing, power and IR figures
rest on the kit's abstract models, which have a typical view only, and are
estimates; the drc deck ran on a sample of the die's windows, and the SRAM
cells of the GDS are placeholders, as in release 1.0.
