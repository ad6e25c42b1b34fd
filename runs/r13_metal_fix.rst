.. ============================================================================
.. r13_metal_fix.rst
.. Release 1.3: single-candidate reject as a metal-only fix on 1.2
.. ============================================================================

====================================================
r13 Single-candidate reject, metal-only, release 1.3
====================================================

1 Purpose
=========

Release 1.3 adds ``RATIO.REJECT_SINGLE`` (Mantella-FMU Interface
Specification, Sections 5.2 and 6.1) with the spare cells of release 1.2
alone, as a metal-only change of the routed 1.2 database (Mantella-FMU
Design Specification, Section 16). It shows that the spare plan serves a
real fix and finds what the plan lacks. This run builds 1.0, 1.1, 1.2 and
1.3 from a clean checkout, signs off all four, each with its own
configuration and exit criteria, and then runs the release bars on 1.3.

2 Estimate and bounds
=====================

The change was sized from the plan (Mantella-FMU Design Specification,
Section 16.4) before its sign-off configuration was written:

* No cell added, removed, moved or resized. Decap and filler stay.
* Eight new output nets of the spares, the scan outputs of the two spare
  flip-flops, which gain functional loads, eleven 1.2 nets that gain or
  lose a pin, and at most three tie nets in each of the two clusters.

That gives 27 nets rerouted. The goals of
``signoff/mantella_fmu_metal3.toml`` allow no cell change and bound the
rerouted nets at twice the estimate:

==================  ========  =====  ======
Figure              Estimate  Bound  r13
==================  ========  =====  ======
cells added         0         0      0
cells removed       0         0      0
cells moved         0         0      0
cells resized       0         0      0
nets rerouted       27        54     27
==================  ========  =====  ======

The first plan, with the nearest clusters 5_4, 7_3 and 8_3, was sized at 30
nets and changed the pins of 29, because one of its nine tie nets fed none
of the used inputs. The final plan's count equals its estimate.

3 Trials of the stage
=====================

The stage was brought up on the working build before the release run.
Each trial below changed one thing for a cause read from its log, a check
or a sign-off report.

* The first trial rewired the spares of clusters 5_4, 7_3 and 8_3 and
  routed the 29 changed nets with the router's incremental mode on the
  routed 1.2 database. The router ended clean, but a comparison of the two
  DEFs found a 30th net, ``net85``, whose via the router had moved by
  36 nm to clear a new wire. The stage now holds every other net by its
  wiring, made special wiring in a routing session of its own, routes the
  changed nets alone and splices their wiring into the patched 1.2 DEF.
  ``flow/metal3/splice.py`` stops unless the components, pins, special nets
  and every other net are those of 1.2.
* The equivalence check of the layout against the 1.3 RTL ended without an
  answer after its whole budget, with and without the spare flip-flops
  given their RTL names, and with the synthesis hints of 1.1 or 1.3. The
  1.3 synthesis against the 1.3 RTL passed in 8 s, and the layout against
  that synthesis in 6 s, so the check takes those two steps (design review,
  row 42). A copy with the enable and its complement swapped at the new
  OAI22 ends as not equivalent.
* The coverage check with the used spares counted as logic failed: 17 cells
  of the control unit were 35.6 um from the next free NAND2, 6 were 36.0 um
  from the next INVx4, and 2 each were just over 35 um from the next OAI22
  and AO22. The fix then took its gates from clusters 6_4 and 8_3, whose
  area other clusters cover, and the check passed (row 46). The same check
  with each cluster's spare taken out in turn found 16 of 31 clusters that
  are the only cover of their area, which corrects the spare plan for the
  next base (specification, Section 16.5).
* The first whole sign-off run of the working build passed every check but
  ``record``, which had no row for the configuration. ``--record`` with the
  checks that give the recorded figures wrote them, committed as
  ``e34c81d``.

4 Runs
======

``make signoff-all`` ran on a clean checkout of ``81273f3`` beside the
locked limits, with 8 threads for the layouts and 10 for each sign-off run.
It took 76 minutes, of which the four sign-off runs took about 15 to 16
minutes each. All 69 steps passed. The build lines and verdicts of 1.0,
1.1 and 1.2, then every step of 1.3:

.. code-block:: text

   pass  flow  (138 s)
   pass  signoff  (1026 s)
   SIGNOFF PASS mantella_fmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   exit criteria: 23 of 23 met
   pass  eco1_flow  (91 s)
   pass  eco1_signoff  (937 s)
   SIGNOFF PASS mantella_fmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   exit criteria: 23 of 23 met
   pass  base2_flow  (78 s)
   pass  base2_signoff  (808 s)
   SIGNOFF PASS mantella_fmu_base2: 31 passed; not applicable: antenna, levels, faults
   exit criteria: 23 of 23 met
   ...
   pass  metal3_flow  (87 s)
   pass  metal3_fault  (42 s)
   pass  metal3_coverage  (5 s)
   pass  metal3_handoff  (38 s)
   pass  metal3_routed  (6 s)
   pass  metal3_bumps  (0 s)
   pass  metal3_clocks  (0 s)
   pass  metal3_slvt  (1 s)
   pass  metal3_xcheck  (1 s)
   pass  metal3_scan_shift  (1 s)
   pass  metal3_twins  (0 s)
   pass  metal3_models  (18 s)
   pass  metal3_chain  (2 s)
   pass  metal3_hold_budget  (6 s)
   pass  metal3_chain_hops  (4 s)
   pass  metal3_signoff  (966 s)
   SIGNOFF PASS mantella_fmu_metal3: 31 passed; not applicable: antenna, levels, faults
   pass  metal3_hold_offset  (3 s)
   pass  metal3_criteria  (0 s)
   exit criteria: 23 of 23 met
   signoff steps: 69 passed, 0 failed

The four configurations give SIGNOFF PASS in both modes at SS, TT and FF,
with the lock check passed, and the 1.0, 1.1 and 1.2 figures equal those of
r12. The 1.3 DEF of the release run is byte for byte that of the working
build, and its figures equal those that ``--record`` wrote from it. The
release bars on the same 1.3 build (``signoff run
signoff/mantella_fmu_metal3.toml --release`` with its own ``--out``) passed
too:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  drc          3 of 3 items passed, 739 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mantella_fmu_metal3: 31 passed; not applicable: antenna, levels, faults

The changed-line mutants (``make metal3-mutants``) ran on the working
build, in one bench build of 21 minutes:

.. code-block:: text

     1 read_bit8_stuck0         caught    test=core_reset:fail test=registers:fail
     3 write_stuck0             caught    test=conflict:fail test=core_reset:fail test=abort:fail test=registers:fail
     7 reset_lost               caught    test=core_reset:fail
     8 copy_stuck0              caught    test=conflict:fail test=abort:fail
    11 copy_held                caught    test=conflict:fail test=abort:fail
    12 copy_reset_lost          survived  every run passes
    13 reject_term_stuck1       caught    test=conflict:fail test=abort:fail
    16 single_select_stuck0     caught    test=frames:fail test=conflict:fail test=core_reset:fail test=abort:fail
   16 of 17 caught, 1 survived

Mutant 12 is listed as equivalent with its argument, so the target passes.
The other eight, not shown, fail every bench run or most of them.

.. image:: images/r13_metal.png

The picture is drawn by ``flow/metal3/picture.py`` from the DEF of the 1.3
stage: the cells in grey, the SRAMs in blue, decap in green, the free
spares in orange, the ten used spares in red and the wires of the 27
rerouted nets in blue, drawn wider than they are. Cluster 6_4 sits north of
the centre among the control unit's registers, and cluster 8_3 beside the
tracker in the east. The long wires are the copy of ``reject_single`` and
the 1.1 nets that were routed again whole.

5 Metal-only stage
==================

The stage is ``make metal3``: ``flow/metal3/reroute.tcl`` rewires the ten
spares and routes the changed nets, ``flow/metal3/splice.py`` splices them
into the 1.2 DEF, and ``flow/metal3/final.tcl`` reads the spliced layout
back, extracts it and times the changed ends. Its log lines:

.. code-block:: text

   change: 27 nets with changed pins
   change: 39453 nets held by their wiring
   [INFO DRT-0199]   Number of violations = 0.
   DIEAREA      unchanged
   COMPONENTS   unchanged
   PINS         unchanged
   SPECIALNETS  unchanged
   27 nets spliced, 39453 held
   layer     before um   after um
   M2             53.3       62.7
   M3             67.6       90.1
   M4            154.8      184.9
   M5             33.4       88.4
   M6             57.3      220.5
   M7             32.8       14.0
   all           399.2      660.5

The 27 nets held 399.2 um of wire in 1.2 and hold 660.5 um in 1.3, so the
fix adds 261.3 um, most of it on M6 for the two long nets from the control
unit to cluster 8_3 and the read data's way to cluster 6_4 and back. The
sign-off wire length grew by the same amount, from 418,312 to 418,574 um.
A trial of the frozen check with every layer listed found changes on M1 to
M7, with M1 carrying only the bottom of the new V1 vias, and none on V7, M8,
V8, M9, V9 and the pad layer. The configuration keeps V7 to M9, which hold
only the power grid.

The spares used, by type and cluster, and those left:

=============  ==============  ==============  ====================
Type           Cluster 6_4     Cluster 8_3     Left free of 31 (64)
=============  ==============  ==============  ====================
SDFHx1         1               1               62 of 64
NAND2x1        1               1               29
OAI22x1        1               1               29
INVx4          1                               30
AO22x1         1                               30
OAI21x1                        1               30
INVx1                          1               30
=============  ==============  ==============  ====================

No BUF, NOR2, AOI21, XOR2, XNOR2, clock gate or tie cell was used, and 551
of the 561 spares stay free. The coverage check (``make metal3-coverage``)
with the ten used spares counted as logic finds every gate and register
within 31.8 um of a free spare of each type (limit 35 um) and within
55.4 um of a free spare flip-flop (limit 70 um).

The changed ends, timed by the flow on the extracted 1.2 and 1.3 layouts in
the functional mode, with setup at SS and hold at SS and FF:

============================================  =====================  =====================
End                                           1.2 setup, hold SS/FF  1.3 setup, hold SS/FF
============================================  =====================  =====================
``u_ctrl.reject_single`` (6_4 flip-flop D)    tied low               +443.4, +75.2/+32.5 ps
``u_ctrl.cfg_reject_single`` (8_3 D)          tied low               +208.0, +80.9/+34.9 ps
``u_ctrl.reg_rdata[8]`` D                     +300.3, +82.1/+35.5    +213.0, +82.1/+35.5
``u_tracker.result_pass`` D                   +58.4, +92.2/+40.0     +57.8, +92.2/+40.0
chain successor of the 6_4 flip-flop, SI      +825.9, +35.6/+11.3    +789.9, +56.7/+23.2
chain successor of the 8_3 flip-flop, SI      +825.8, +36.3/+11.7    +794.1, +56.6/+22.6
============================================  =====================  =====================

Every changed end keeps more than the ECO hold margin of 7 ps at FF, so no
spare buffer was needed for hold. The read data of bit 8 lost 87 ps of
setup on its way to cluster 6_4 and back, and it is now the worst path of
the shift mode at sign-off (``u_bridge.reg_addr[0]`` to
``u_ctrl.reg_rdata[8]``, a crossing under its 937.5 ps bound), which is why
the shift-mode setup slack fell from +275.7 to +252.2 ps. The ratio test's
long path into ``result_pass`` changed by 0.6 ps.

6 Before and after
==================

Sign-off figures of the 1.2 configuration (run r12) and of the 1.3
configuration on the release run's database:

===============================  ==================  ==================
Figure                           1.2 (r12)           1.3
===============================  ==================  ==================
setup slack, func SS             +31.08 ps           +31.90 ps
hold slack, func SS              +18.57 ps           +18.21 ps
hold slack, func FF              +3.52 ps            +3.31 ps
setup slack, shift SS            +275.69 ps          +252.22 ps
placed cells                     35,636              35,636
cell area                        6,009.0 um2         6,009.0 um2
spares free                      561                 551
wire length                      418,312 um          418,574 um
power (workload, TT)             50.67 mW (est.)     50.67 mW (est.)
static IR drop                   2.362% (est.)       2.362% (est.)
DRC (sign-off deck)              0                   0
LVS                              pass                pass
nets rerouted                    432 (on 1.1)        27 (on 1.2)
===============================  ==================  ==================

Power and IR drop are estimates in both columns, for the same reasons. The
power is the sign-off's at TT from the workload's activity. Of its 50.67 mW,
24.3 mW come from the internal-power tables of the kit's placeholder SRAM
views (about 3.0 mW a macro in the instance report of the 1.3 power check),
and 10.4 mW are the SRAM power that the specification's limits assume
(2.0 mW for a 256 x 256 bank and 0.6 mW for a smaller one), which the check
adds to the instances' sum of 40.27 mW. The IR drop rests on the same
assumed SRAM power and on the bump positions that the specification assumes
in Section 10.

The functional hold at FF fell by 0.21 ps and the SS setup rose by 0.82 ps
on paths that the fix does not touch, from the coupling of the new wires
to their neighbours in the extraction. The worst hold end at FF is the
removal check of the reset synchronizer from ``rst_n``, as in 1.2.

7 Released views
================

The LEF and the six Liberty models of 1.3 are committed under
``views/1.3`` and checked against those that make rebuilds by the
``rebuilt`` check of every 1.3 sign-off run. The 1.3 LEF holds the same
lines as that of 1.2 with its first line naming 1.3, and its supply pins
``VDD`` and ``VSS`` come first, since the 1.3 database is read back from
DEF. Its pins, shapes, obstructions and size are those of 1.2.

8 Not checked
=============

* The sign-off command's mutant draw put one mutant on the changed lines,
  which the abort run caught. The 17 mutants of ``make metal3-mutants``
  cover each changed line in one bench build of 21 minutes: 16 are caught,
  and the lost reset of ``cfg_reject_single`` survives and is argued
  equivalent in ``eco/metal3/mutants.txt`` (design review, row 47). That
  run is outside ``make signoff``.
* No test pattern was generated for 1.3. The two used flip-flops capture
  function now, so the patterns of 1.2 do not hold.
* No dynamic drop analysis was run, as in 1.2.
