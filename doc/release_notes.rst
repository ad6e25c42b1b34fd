.. ============================================================================
.. release_notes.rst
.. Changes, figures and open items of each release
.. ============================================================================

============================
Mantella-FMU Release Notes
============================

Mantella-FMU is the guided keypoint-descriptor matcher of the
surround-camera localization processor, hardened as one flat ASAP7 macro
(``mantella_fmu``) with eight SRAM macros. The chip carries four instances,
one per camera, abutted west to east on the landmark chain. Releases 1.0
to 2.0 have the outline of 279.18 by 139.59 um and the pins, pin order and
chain twins of release 1.0. Releases 1.1 to 1.3 are changes made on the
routed database of the release before them, release 2.0 is a new base at
a faster core clock, and release 3.0 is release 2.0 in a smaller outline. Each release is signed off with its own
configuration, and make still rebuilds every one of them from its own RTL
and scripts.

Power and static IR drop rest on the kit's abstract SRAM models, which have
a typical view only, and on the SRAM power that the specification assumes,
so they are estimates in every release. The SRAM cells of the GDS are
placeholders for the memories' own layout.

1 Release 1.0
=============

1.1 Scope
---------

Release 1.0 is the frozen RTL, with 32 lanes, on the outline fixed at RTL
freeze (Mantella-FMU Design Specification, Sections 8.1 and 13). It is
routed and judged in the functional and scan shift modes at SS, TT and FF.
The work between the first sign-off run and the release closed these
items:

- The SRAM cells are streamed as empty placeholders, as the kit's own flow
  does, and sign-off takes them as their LEF pins. The 128 M4 spacing
  markers of run r07, all between shapes of the kit's SRAM abstracts, are
  gone (run r08).
- Hold cells are cut at their cause, from 6,919 to 1,305, by scan chains
  reordered by clock leaf after the tree, the kit's delay cells for hold,
  padding of failing ends only and four SRAM clocks at the registers'
  early edge (runs r08 and r09). The placed cells fell from 40,441 to
  34,819.
- The ECO pads every end below 7 ps of hold at FF in the flow. The margin
  is the measured difference between the flow and sign-off at FF, rounded
  up, plus 2 ps kept at sign-off (Mantella-FMU Design Specification,
  Section 9.1).
- Liberty models of the shift mode at SS, TT and FF stand beside the
  functional ones.

The planned size of about 48,000 placed cells is corrected to the measured
count. L = 32 is the largest lane count, the lanes took 8,312 cells against
the estimated 18,000, and nothing is added to reach the estimate. With the
outline fixed, the routed utilization is what the cells give, 51.8% against
the 53% for which the outline was sized.

1.2 Figures
-----------

The figures of run r10, one ``make signoff`` on a clean checkout of commit
``14c895b``, are given in the following table. The run rebuilt the layout
to GDS, wrote the hand-off views and ran the project's own checks and the
whole sign-off run on that one build.

==================================  ==============================================
Figure                              Run r10
==================================  ==============================================
Setup at SS, functional             +30.30 ps
Hold at SS and FF                   +18.67 ps, +3.80 ps
Setup at SS, scan shift             +325.88 ps
Placed cells                        34,819 (29,990 synthesized)
Routed utilization                  51.8%
Power at TT, workload               50.5 mW (estimate)
Static IR drop                      2.36% (estimate)
Lane-cycles a candidate             65.82
Models against the macro            within 0.72 ps, six models
Chain between two abutted models    setup +349.98 ps, hold +133.89 / +64.45 ps
Mutant score, all and control       93.3%, 95%
Sign-off                            SIGNOFF PASS, also with the release bars
Exit criteria                       23 of 23 met
==================================  ==============================================

1.3 Open items
--------------

- Three mutants survive (``mutant_fetch_row``, ``mutant_gate_entry`` and
  ``mutant_enter_done``), each argued equivalent in ``signoff/pending``.
  Directed tests from the specification did not tell them apart at the
  ports or at a documented register.
- The drc deck ran on 79 of the die's 392 windows.

2 Release 1.1
=============

2.1 Changes
-----------

Release 1.1 adds the distance ceiling register ``DIST_MAX`` (offset 0x034,
bits [21:0], reset 0x3FFFFF). A mutual pair is sent only when its best
distance is at most the ceiling, so at the reset value the macro sends what
release 1.0 sends (Mantella-FMU Interface Specification, Section 5.4).

The change is a functional ECO on the routed 1.0 database, so that the top
keeps its floorplan and wiring. The RTL, model and testbench changes are
the patches in ``eco/``, which make applies to a copy of the frozen
sources, and ``make eco1`` runs the stage (Mantella-FMU Design
Specification, Section 14). Ports, pins, pin order, outline and the place
of every 1.0 cell are unchanged. The size of the change against its
sign-off bounds of twice the estimate is given in the following table.

==================  ========  =====  =====
Figure              Estimate  Bound  r11
==================  ========  =====  =====
Cells added         268       536    303
Cells removed       46        92     54
Nets rerouted       536       1,072  625
Cells of 1.0 moved  0         0      0
==================  ========  =====  =====

2.2 Figures
-----------

The figures of run r11, one ``make signoff`` on a clean checkout of commit
``06a6057`` that built 1.0 and then the ECO, are given in the following
table. The figures of the 1.0 build equal those of run r10.

==================================  ==============================================
Figure                              Run r11
==================================  ==============================================
Setup at SS, functional             +31.49 ps
Hold at SS and FF                   +18.58 ps, +3.56 ps
Setup at SS, scan shift             +274.82 ps
Placed cells                        35,068
Power at TT, workload               50.55 mW (estimate)
Static IR drop                      2.360% (estimate)
Chain between two abutted models    setup +349.86 ps, hold +134.00 / +64.27 ps
Sign-off                            SIGNOFF PASS, also with the release bars
Exit criteria                       23 of 23 met
==================================  ==============================================

The scan shift setup fell by 51 ps because its worst path is now a new
crossing, from the bridge's ``reg_addr[0]`` into ``u_ctrl.dist_max[20]``,
under the same 937.5 ps bound. The 1.1 testbench passes as released at
0.9375, 0.8333 and 1.25 ns (run r15).

2.3 Open items
--------------

- The scan input of ``u_tracker.read_kp[1]`` ends at +5.9 ps of hold at FF
  in the flow, under the ECO margin of 7 ps, and at +5.87 ps at sign-off.
  Twenty of the new flip-flops went on its clock leaf and doubled the
  leaf's load, which repair held to the changed nets can't mend (record
  r11). Release 1.2 mends it.
- No test places a ``DIST_MAX`` write in the cycle of the Load entry that
  ends an abort, and the interface specification leaves that outcome free
  (design review, row 28).
- The three surviving mutants of release 1.0 stand. No mutant of the
  change survives.

3 Release 1.2
=============

3.1 Changes
-----------

Release 1.2 has the function, register map, ports, pins, pin order and
outline of release 1.1 and changes only the base layers, as the stage
``make base2`` on the routed 1.1 database (Mantella-FMU Design
Specification, Section 15). It adds:

- 561 spare cells for later metal-only fixes, in 31 clusters on a 10 by 5
  grid over the logic, named ``spare_``, with inputs tied low and outputs
  open. Every logic gate and register lies within 35 um of each spare type
  and 70 um of a spare flip-flop. The 64 spare flip-flops are on the clock
  tree and in the scan chains.
- 31,938 decap cells, 117.2 pF at TT, in the free sites of the tiles that
  draw 95% of the charge of a cycle, with filler elsewhere.
- A sibling leaf buffer for the 1.1 flip-flops of the two overloaded clock
  leaves, so that the scan input of ``u_tracker.read_kp[1]`` is back at
  +11.2 ps of hold at FF in the flow and the sign-off clock slew at
  24.3 ps (24.2 ps in 1.0).

No 1.1 cell moved. The stage added 568 cells (bound 1,150), removed none
and rerouted 432 nets (bound 732). The LEF and the Liberty models of both
modes at SS, TT and FF are committed under ``views/1.2``, and every
sign-off run of 1.2 checks that make rebuilds them.

3.2 Figures
-----------

The figures of run r12, one ``make signoff-all`` on a clean checkout of
commit ``acc2eae`` that built and signed off 1.0, 1.1 and 1.2, are given in
the following table.

==================================  ==============================================
Figure                              Run r12
==================================  ==============================================
Setup at SS, functional             +31.08 ps
Hold at SS and FF                   +18.57 ps, +3.52 ps
Setup at SS, scan shift             +275.69 ps
Placed cells                        35,636, of which 561 spares
Decap                               31,938 cells, 117.2 pF at TT
Power at TT, workload               50.67 mW (estimate)
Static IR drop                      2.362% (estimate)
Chain between two abutted models    setup +348.99 ps, hold +134.16 / +64.22 ps
Sign-off                            SIGNOFF PASS, also with the release bars
Exit criteria                       23 of 23 met, in each of the three builds
==================================  ==============================================

3.3 Open items
--------------

- The decap holds 117 pF, against the 4.7 nF that would hold a whole
  cycle's charge within the droop that the 3% budget leaves, so the chip's
  own decoupling carries the rest. No dynamic drop analysis was run. The
  decap's leakage, 0.49 uW at TT, is measured with the circuit simulator
  and is not in the sign-off power, because the kit's Liberty files have
  no decap cells.
- The ``hclk`` sibling buffer clocks its five registers about 6 ps early,
  which widens the ``hclk`` spread at SS from 2.2 to 8.2 ps in the flow.
- No metal-only fix was made in this release, so the spares' reach rests
  on the distance derivation of the Mantella-FMU Design Specification,
  Section 15.2, and the coverage check.
- The ``DIST_MAX`` case of row 28 and the three mutants of 1.0 stand.

4 Release 1.3
=============

4.1 Changes
-----------

Release 1.3 adds ``RATIO.REJECT_SINGLE`` (bit 8 of offset 0x010, reset 0).
When the frame's copy of the bit is 1, a landmark with exactly one
candidate fails the ratio test, and its keypoint is not given to another
landmark. At the reset value the macro sends what release 1.2 sends
(Mantella-FMU Interface Specification, Sections 5.2 and 6.1). The RTL,
model and testbench changes are the patches in ``eco/metal3``, applied
after those of 1.1.

The change uses the spares of release 1.2 alone, as the metal-only stage
``make metal3`` on the routed 1.2 database, which also shows that the spare
plan serves a real fix (Mantella-FMU Design Specification, Section 16).
Ten spares of clusters 6_4 and 8_3 carry the two new registers, their next
state, bit 8 of the read data and the single-candidate term of the ratio
test. No cell is added, removed, moved or resized, and decap and filler
stay. Only the 27 nets whose pins change are routed again (bound 54),
each whole, and every other net keeps its wiring. M8, M9, V7 and V8 are
unchanged, and the fix adds 261 um of wire. Every changed end keeps at
least 22.6 ps of hold at FF in the flow, so no spare buffer was needed.
The LEF and Liberty models are committed under ``views/1.3``, and the LEF
has the lines of 1.2.

4.2 Figures
-----------

The figures of run r13, one ``make signoff-all`` on a clean checkout of
commit ``81273f3`` that built and signed off 1.0 to 1.3, are given in the
following table.

==================================  ==============================================
Figure                              Run r13
==================================  ==============================================
Setup at SS, functional             +31.90 ps
Hold at SS and FF                   +18.21 ps, +3.31 ps
Setup at SS, scan shift             +252.22 ps
Placed cells                        35,636, of which 10 spares in use
Power at TT, workload               50.67 mW (estimate)
Static IR drop                      2.362% (estimate)
Nets rerouted                       27 (bound 54)
Sign-off                            SIGNOFF PASS, also with the release bars
Exit criteria                       23 of 23 met, in each of the four builds
==================================  ==============================================

The read data of bit 8 goes to cluster 6_4 and back, which makes it the
worst path of the scan shift mode. After the release, the entry sweep of
the testbench's abort run was derived from the clocks and from port events,
because it had been set for 0.9375 ns and failed at other periods without a
fault of the design (record r15, design review row 48). The RTL, layout and
views of 1.3 did not change. One ``make signoff-all`` on a clean checkout
of commit ``4658e6e`` again gave SIGNOFF PASS for 1.0 to 1.3, and the
testbenches of 1.0, 1.1 and 1.3 passed at 0.9375, 0.8333 and 1.25 ns
(run r15).

4.3 Open items
--------------

- Of the 18 mutants of the changed lines (``make metal3-mutants``), 17 are
  caught and one, a lost reset of the engine copy, is argued equivalent
  (design review, row 47).
- The spare plan serves one fix in an area. With one spare of a type taken
  out, 16 of the 31 clusters leave cells beyond 35 um of the next spare of
  that type, and after this fix clusters 5_4 and 7_3 are such clusters.
  The plan for the next base is corrected in the Mantella-FMU Design
  Specification, Section 16.5.
- The two used spare flip-flops capture function, so test patterns must be
  generated again for 1.3. None were.
- The decap, ``hclk`` spread and drop analysis items of release 1.2 and
  the three mutants of 1.0 stand.

5 Release 2.0
=============

5.1 Changes
-----------

Release 2.0 is the 1.2 GHz grade. It runs the core clock at 0.8333 ns, one
eighth of the LPDDR5X-9600 data rate, for arrays that pair with that
memory, with the function, register map and port behaviour of release 1.3.
It takes the place of a 1.3 instance in the same four-instance array,
since its LEF has exactly the pins, layers, shapes, pin order and outline
of ``views/1.3`` (``make grade1200-lef-compare``). Inside the outline it is
a new base, built by ``make grade1200`` (Mantella-FMU Design Specification,
Section 17):

- One RTL change, in ``eco/grade1200/rtl.patch``. The keypoint loader's two
  clock gates open on the valid flags alone, which takes ``kp_valid``, the
  input with the least room, off both gate enables. In the first base of
  the grade, built with the 1.3 RTL, ``kp_valid`` into the front gate's
  enable was the worst sign-off path (run r17). No register moves, and a
  lockstep run against the 1.3 RTL finds every output but the scan outputs
  equal at every edge of both clocks (``make grade1200-lockstep``).
- Synthesis and repair at 0.8333 ns, with repair aims of 30 ps of setup and
  8 ps of hold, and a routed ECO that repairs setup on the extracted wires
  before hold (run r16).
- 903 spare cells placed before the tree on the grade's own placement. The
  reach is derived again for 833.3 ps (32.3 um, 64.6 um for flip-flops),
  and every cell stays in reach with any one spare taken out.
- 105.0 pF of decap placed before the tree, with room kept in each tile for
  the growth that the tree and repair cause there (run r18).

The routed ECO adds 62 hold cells and reroutes 122 nets. The LEF and the
Liberty models of both modes at SS, TT and FF are committed under
``views/2.0``.

5.2 Figures
-----------

The release build is run r18, at commit ``fc33cd8``. Run r19, one ``make
signoff-all`` on a clean checkout of commit ``654305f``, built 1.0 to 2.0
and gave SIGNOFF PASS for all five with 23 of 23 exit criteria each, and
its 2.0 layout is that of r18, byte for byte. The figures of run r18 are
given in the following table.

==================================  ==============================================
Figure                              Run r18
==================================  ==============================================
Setup at SS, functional             +48.1 ps
Hold at SS and FF                   +21.9 ps, +6.2 ps
Hold at FF in the flow              +6.4 ps, under the 7 ps margin
Setup at SS, scan shift             +215.4 ps
``clk`` insertion and skew at SS    236.1 to 270.6 ps, 34.5 ps
Static IR drop, VSS and VDD         2.59%, 2.38% (estimate)
Power at TT, workload               59.16 mW (estimate)
SLVT share                          13.1%
Placed cells                        36,044, of which 903 spares
Lane-cycles a candidate             65.82
Models against the macro            within 0.49 ps, six models
Chain between two abutted models    setup +338.0 ps, hold +154.3 / +77.9 ps
Mutants of the changed lines        9 of 11 caught, 2 argued equivalent
Sign-off                            SIGNOFF PASS, also with the release bars (r19)
==================================  ==============================================

The last step of run r19, the testbenches at three periods, failed because
the disk filled while it ran, and passed 9 of 9 when run again.

5.3 Unmet hold margin
---------------------

The flow's hold at FF, +6.4 ps, misses the specification's own ECO margin
of 7 ps by 0.6 ps (Mantella-FMU Design Specification, Sections 9.1 and
17.10). One array path is under it, from
``u_array.g_lane[22].u_lane.square[1]`` into ``u_array.sum3[5][1]``. The
ECO left that path's cells and wires as they were. Its hold repair times
both corners together, and in that view the path keeps +25.5 ps at FF, so
the repair never took it up, while the flow's report at FF alone reads
+6.4 ps (record r18). Sign-off passes, and its worst hold at FF, +6.2 ps,
is on another path. The 2.0 layout stays as released, and the ECO of the
next base re-checks hold at FF alone after its incremental reroute.

5.4 Open items
--------------

- The hold margin of Section 5.3.
- The keypoint input class moves with the tree from build to build, from
  +7.9 to +44.6 ps at SS in the flow for builds that differed only in the
  decap reserve, so each build is judged by its own sign-off.
- The decap holds 105.0 pF, below the 117.2 pF of release 1.3, because a
  denser reserve took 10 to 20 ps from every class of path. No dynamic
  drop analysis was run.
- The power of the front gate opening in idle cycles was not measured
  apart from the layout's other differences.
- No run toggles ``kp_valid`` in every cycle with the testbench's own
  checks. The four-state check does so, with ``kp_data`` unknown between
  beats (design review, row 50). No run sends landmarks of slots 0 and 1
  back to back with a keypoint near the threshold (row 51), and the gate's
  stages are unchanged.
- The three surviving mutants of release 1.0 stand.

6 Release 3.0
=============

6.1 Changes
-----------

Release 3.0 is the compact derivative, for a chip that keeps the
four-instance array and the 1.2 GHz core clock but gives each instance 20%
less area. It has the RTL, function, register map and port behaviour of
2.0 at 0.8333 ns, in a 2:1 outline of 249.48 by 124.74 um (31,120 um2,
454 rows with the core inset of 1.3). Its LEF is new, so it does not drop
into a 2.0 array, but every pin keeps its name, layer, width, side and
place in the pin order of 2.0, and four 3.0 instances abut as four 2.0
instances do (``make compact-lef-compare compact-twins``). It is a new base,
built by ``make compact`` (Mantella-FMU Design Specification, Section 18):

- A floorplan designed again from the data flow. The gate's and the
  tracker's memories stand stacked in the two edge columns, the bank pairs
  take columns of their own with 16 um read channels, and the logic fills
  the 35.9 um centre and the strips beside the pairs. The chain's input and
  output registers stand in strips at their pins.
- Its own utilization target of 67%, because 3.0 is sized by area. The
  floorplan check holds the placed and routed layouts to the band of 64.0
  to 68.5%, and fails both at the requirements' 53%.
- A power grid planned again for the chip's 6 x 3 bump map, 9 bumps a rail
  at 9.4 mA a bump: M7 straps twice as dense as in 2.0, and M8 and M9
  straps of 2 um every 8 um. The sign-off's feed points are written from
  the map (``flow/compact/bumps.py``).
- 873 spare cells placed before the tree on 3.0's own placement and 85.1 pF
  of decap, with the reserve measured in 3.0's own trial build (run r20).
- A pass after the routed ECO that times hold at FF alone in each mode and
  pads every end under the specification's 7 ps margin, followed by limits
  on the one-corner reports of setup at SS and hold at FF.

The LEF and the Liberty models of both modes at SS, TT and FF are committed
under ``views/3.0``.

6.2 Figures
-----------

The release build is run r21, at commit ``5a99ad1``. Run r22, one ``make
signoff-all`` on a clean checkout of commit ``510c945``, built 1.0 to 3.0
and gave SIGNOFF PASS for all six configurations with 23 of 23 exit
criteria each, and its 3.0 DEF is that of r21, byte for byte. The landing
of 3.0 passed CI in 464 s, as that landing reported it. The figures of run
r21 are given in the following table.

==================================  ==============================================
Figure                              Run r21
==================================  ==============================================
Setup at SS, functional             +50.6 ps
Hold at SS and FF                   +24.6 ps, +4.8 ps
Hold at FF in the flow              +7.7 ps, above the 7 ps margin
Setup at SS, scan shift             +230.9 ps
``clk`` insertion and skew at SS    224.2 to 259.9 ps, 35.7 ps
Static IR drop, VSS and VDD         1.55%, 1.19% (estimate)
Power at TT, workload               59.91 mW (estimate)
Utilization, placed and routed      64.5%, 65.8%
SLVT share                          12.2%
Placed cells                        37,390, of which 873 spares
Lane-cycles a candidate             65.82
Models against the macro            within 1.99 ps, six models
Chain between two abutted models    setup +448.95 ps, hold +158.92 / +70.78 ps
Sign-off                            SIGNOFF PASS, also with the release bars
==================================  ==============================================

6.3 Open items
--------------

- The FF-alone hold pass sees no slew at SS. In the first build it resized
  six port buffers to delay cells that broke the slew limit (run r21). It
  made no change in the release build, and only sign-off's slew check
  would catch it again.
- Sign-off's hold at FF, +4.8 ps, is below the flow's +7.7 ps, as in 2.0.
- The decap holds 85.1 pF, below the 105.0 pF of 2.0, because the free
  sites fall with the outline. No dynamic drop analysis was run.
- A 3.0 and a 2.0 instance cannot abut in one array, because their heights
  and chain pin places differ (integration notes, Section 12).
- The pin-strap check of 3.0 finds six pins within their layer's spacing
  of a power strap in the floorplans of 1.0 and of 2.0. Those releases
  route and pass sign-off, and stay as released.

7 Release 3.1
=============

7.1 Changes
-----------

Release 3.1 is the low-power release of 3.0, for a chip that keeps the
four-instance array of 3.0 and the 1.2 GHz core clock with a smaller power
budget. It is a drop-in for a 3.0 array. The outline, every pin's name,
layer, width and place, the pin order, the chain twins and the 6 x 3 bump
map are those of 3.0 (``make lowpower-lef-compare lowpower-twins``), and
every port behaves cycle for cycle as in 2.0 and 3.0 (``make
lowpower-lockstep``). It is built by ``make lowpower`` (Mantella-FMU Design
Specification, Section 19):

- 60 new register clock gates in the gate unit, fetcher, tracker, final
  pass, control, distance array and chain, chosen from the workload's
  measured duties, each enable covering every event that writes its group,
  the reset included, and each taking the scan enable on its test input.
  The loader's front gate shuts while no beat can arrive, and the array's
  stage tags move onto its datapath gate. The SRAM clocks stay ungated.
- A utilization target of 66.2% from 3.1's own cells, with the band of
  63.2 to 67.7% on the placed and routed layouts.
- Clock gates moved to the centre of their registers before the tree.
- Spare flip-flops kept at their clusters, and a decap reserve sized on
  3.1's own trial build (run r23).
- A hold pass at FF alone after the routed ECO that ends by checking
  setup, slew and capacitance at SS and fails on a violation.
- A GDS written without dates, so that two builds of one layout are
  byte-identical.

The LEF and the Liberty models of both modes at SS, TT and FF are committed
under ``views/3.1``. The Liberty models have the pins, timing arcs and
tables of 3.0's (1,366 timing groups and 3,636 tables in each model), with
values of their own, since the clock tree and the cells behind the ports
are new.

7.2 Figures
-----------

The release build is run r24. Run r25, one ``make signoff-all`` on a clean
checkout of commit ``2de70a8``, built 1.0 to 3.1 and gave SIGNOFF PASS for
all seven configurations with 23 of 23 exit criteria each. Its four-state
check of 3.1 failed on an empty RTL list in the script, fixed in
``44d3f23`` and passing when run again, and its 3.1 GDS is that of r24,
byte for byte. The figures of run r24 are given in the following table.

==================================  ==============================================
Figure                              Run r24
==================================  ==============================================
Power at TT, workload               51.85 mW (estimate), against 59.91 mW of 3.0
The cells' part of the power        12.91 mW, against 20.98 mW of 3.0
Setup at SS, functional             +21.2 ps
Hold at SS and FF                   +20.6 ps, +5.9 ps
Hold at FF in the flow              +8.1 ps, above the 7 ps margin
Setup at SS, scan shift             +275.7 ps
``clk`` insertion and skew at SS    241.1 to 282.8 ps, 41.7 ps
Static IR drop, VSS and VDD         1.47%, 1.15% (estimate)
Utilization, placed and routed      63.6%, 65.0%
SLVT share                          16.1%
Placed cells                        34,338, of which 822 spares
Lane-cycles a candidate             65.82
==================================  ==============================================

7.3 Open items
--------------

- The power recovery by downsizing changed no cell. The tool took its
  changes back after the tree and after the routed repair, and the second
  was taken out because it left two routed nets without parasitics.
- Sign-off's hold at FF, +5.9 ps on the SRAM write data inputs, is below
  the flow's +8.1 ps. The flow reads those inputs up to 4.2 ps better,
  which was not traced further (run r24, Section 5).
- The GDS of releases 1.0 to 3.0 carries the dates of its writing, so two
  builds of one of those layouts differ in the dates of the library and
  its cells alone. Their scripts stay as released.
- No dynamic drop analysis was run.
