.. ============================================================================
.. r14_grade_trial.rst
.. Trial of release 1.3 at the 1.2 GHz grade
.. ============================================================================

=============================================
r14 Trial of Release 1.3 at the 1.2 GHz Grade
=============================================

1 Run
=====

The 1.2 GHz grade runs the core clock at 0.8333 ns and keeps the function,
the port behaviour, the outline and the pins of release 1.3. A core stage at
SS then has 833.3 ps, and about 767 ps after 28 ps of uncertainty and 5%
derate, which is 93 ps less than at 0.9375 ns. Release 1.3 signed off with
+31.9 ps (r13), so about 70 ps were expected to be found. This run measures
where the 1.3 RTL stands at the new clock before anything is changed.

The 1.3 RTL (the 1.0 RTL with the patches of releases 1.1 and 1.3, as
``make metal3-sources`` writes it) was taken through synthesis, floorplan,
placement, clock tree and a global route at 0.8333 ns with the constraints of
``constraints/grade1200``, and through the same stages at 0.9375 ns with the
released constraints. Both builds use the floorplan, outline and settings of
``flow/config.mk`` unchanged, which are those of 1.3. Neither has spare cells
or decap, which releases 1.2 and 1.3 added after routing. The runs were made
at commit ``b6b7130`` by ``make THREADS=4 grade1200-trial`` (builds under
``build/grade1200/trial`` and ``build/grade1200/trial0937``) and
``make grade1200-estimate``, with ``-j 4`` for the sign-off runs.

The global route is a stage of the trials' own (``flow/grade1200/cts.tcl``).
It routes with the released capacity adjustments and repairs nothing, so its
timing shows the result of the clock tree stage on global routes. The flow's
stage list names the end checks of a stage by its script's name and has no
entry for a global route alone, so the script carries the name of the clock
tree stage and is held to that stage's checks (placement, grid, clocks and
constraints).

Scan flip-flops, clock gates, OCV and uncertainty are in both builds. The
floorplan log of the 0.8333 ns build swaps 8,451 flip-flops and leaves the 6
of the reset synchronizers, the placement log stitches 16 chains of 87 to 558
flip-flops, the layout holds the 30 clock gates of the RTL, and the
constraints that the timing reports write back carry the period, the
uncertainty and the derates:

.. code-block:: text

   scan flip-flops: 8451
   flip-flops without scan: 6
   create_clock -name clk -period 833.3000 [get_ports {clk}]
   set_clock_uncertainty -setup 28.0000 clk
   set_timing_derate -early 0.9500
   set_timing_derate -late 1.0500

The floorplan check (``make check`` with the trial's build and constraints)
passed every item on the placed 0.8333 ns build, at 51.5% utilization.

Timing below is for the functional mode at SS. After placement the clocks are
ideal and the port delays count from the clock edge, as in the placement
stage. After the global route the tree is propagated and the parasitics are
estimated from the global routes (``flow/grade1200/timing.tcl``).
``flow/grade1200/paths.py`` counts the failing ends from a report of every
end under 50 ps of slack, and stops on any line that it can't read.

2 Stage Figures
===============

The figures of both builds are given stage by stage in the following table.
Cells and area leave out taps. Slack is from ``build/grade1200/trial_compare.txt``,
hold and clock insertion from the timing reports of the global route stage.

==========================  =============  =============  =============  =============
Figure                      0.8333 place   0.8333 global  0.9375 place   0.9375 global
==========================  =============  =============  =============  =============
cells                       28,514         29,853         27,820         29,436
cell area (um2)             5,636.5        5,825.8        5,551.7        5,766.2
utilization                 52%            52%            51%            52%
SLVT share of cells         8.9%           8.0%           7.0%           7.5%
WNS at SS (ps)              -17.4          +19.2          -31.1          +26.5
TNS at SS (ps)              -126.5         0.0            -99.2          0.0
failing ends                18             0              6              0
ends under 25 ps            94             6              46             0
ends under 50 ps            180            116            113            32
hold WNS, SS and FF (ps)    n/a            -10.7, -9.8    n/a            -10.4, -12.7
clock insertion at SS (ps)  n/a            237 to 274     n/a            245 to 281
global route wire (um)      n/a            480,764        n/a            491,751
==========================  =============  =============  =============  =============

Synthesis at 0.8333 ns gave 31,008 cells with 11.9% SLVT, against 30,162
with 5.3% at 0.9375 ns, so at placement each build misses its own period by
a few tens of ps. The repair after the tree starts from -40.6 ps on 77 ends at
0.8333 ns and from -46.4 ps on 33 ends at 0.9375 ns. It resizes 6,932 cells,
3,311 of them to another threshold voltage, against 4,399 and 1,810, and the
clock tree stage's timing report then reads +21.1 and +21.9 ps at SS on
placement estimates. On global routes the grade keeps +19.2 ps at SS, 7.3 ps
less than at 0.9375 ns, but 116 ends lie within 50 ps against 32. Hold is
repaired in neither build at this stage, because the released flow repairs it
in its route stage, which the trials leave out. Both global routes end
without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              657676        153050           23.27%             0 /  0 /  0
   M6              844742        200242           23.70%             0 /  0 /  0
   Total          4680329        698913           14.93%             0 /  0 /  0

3 Worst Paths by Class
======================

The worst path of each class on the 0.8333 ns global route is given in the
following table, from ``build/grade1200/trial/flow/reports/summary.txt``.
Levels count the cells after the launching register, with the SLVT cells in
brackets. Each fix keeps the number of registers on every path.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 10 8 36

   * - Class
     - Path
     - Levels
     - Cells / wires (ps)
     - Slack (ps)
     - Cause, fix and estimated gain
   * - Array adder tree
     - ``u_array.g_lane[17].u_lane.square[0]`` to ``u_array.sum3[4][17]``
     - 19 (5)
     - 676 / 2
     - +19.2
     - Four 16-bit squares are added in one stage, and the cells set the
       delay. RTL: the square stage (+74.4 ps) adds its squares in pairs, so
       that sum3 adds two numbers, about +25 ps. Vt: the 14 LVT cells in
       SLVT, up to about +85 ps.
   * - Gate products
     - ``u_gate.u_high_test.xx[3]`` to ``u_gate.u_high_test.a_low[21]``
     - 21 (12)
     - 670 / 5
     - +22.7
     - The coefficient product takes a whole stage. RTL: part of each square
       moves into the difference stage (+167.0 ps) and the final add of the
       low and high products into the term stage (+60.6 ps), about +30 ps.
       Vt up to about +50 ps. Correction (design review, row 51): the
       +30 ps does not exist, because the add is already in the term stage
       and the worst stage is that of the low products (``a_low``).
   * - Tracker ratio test
     - ``u_ctrl.cfg_ratio[3]`` to ``u_tracker.result_pass``
     - 20 (9)
     - 635 / 6
     - +54.7
     - The product of the ratio and the second distance and the compare
       share one stage. Vt up to about +60 ps.
   * - SRAM read
     - ``u_conflict`` read data to ``u_final_pass.head[28]``
     - 10 (6)
     - 240 access, 397 / 14
     - +82.0
     - The access of the abstract model with its 10% derate, then the mutual
       check into the result FIFO. No fix is needed. The descriptor banks
       keep +190.1 ps into ``u_fetch.row``.
   * - SRAM input
     - ``u_ctrl.phase[0]`` to the ``u_conflict`` inputs
     - 11 (3)
     - 598 / 24
     - +91.0
     - The phase decode drives 24 loads before the SRAM's 50 ps setup.
       Synthesis: copies of the decode beside the SRAMs, about +30 ps.
   * - Clock-gate enable
     - ``kp_valid`` to the enable of ``u_loader.u_front_gate``
     - 5 (5)
     - 92 / 9
     - +38.3
     - The gate stands at the top of its branch, so it is clocked 108 ps
       before the mean arrival, and its setup is 40.1 ps. RTL: a load enable
       on the front beat register in place of the gate, captured in the same
       cycle, about +60 ps. Correction (design review, row 50): the +60 ps
       counts only the gate's early clock, and the load enable would put
       257 loads on ``kp_valid``.
   * - Crossings
     - ``u_bridge.reg_addr[4]`` to ``u_ctrl.reg_rdata[1]`` (``hclk`` to
       ``clk``), ``u_ctrl.reg_rdata[21]`` to ``u_bridge.hrdata[21]``
     - 8 (0), 2 (0)
     - 465 / 12, 60 / 1
     - +259.7, +678.2
     - Against the 833.3 ps bound. No fix is needed.
   * - Keypoint input
     - ``kp_data[85]`` to ``u_loader.front_beat[85]``
     - 3 (0)
     - 197 / 2
     - +45.7
     - The input net carries a 110.8 ps hold buffer that the clock tree
       stage put in for ``back_beat[85]``, which shares the net. Placement:
       the hold delay on the back beat's branch alone, about +100 ps.
       Correction (design review, row 50): ``kp_data`` to ``back_beat``
       would then be near +45 ps, so the data bits gain nothing.
   * - Result ready input
     - ``res_ready`` to ``u_final_pass.head[15]``
     - 8 (6)
     - 244 / 14
     - +57.4
     - The ready input steers the FIFO head logic and 36 loads. RTL: both
       next heads are formed ahead and ``res_ready`` only selects, about
       +100 ps.
   * - Result output
     - ``u_final_pass.res_valid`` to ``res_valid``
     - 4 (0)
     - 164 / 11
     - +111.4
     - Four repeaters between the register and the south window. Placement:
       the register beside the window, about +80 ps if the paths into it
       keep their slack.

The gains are estimates. A moved stage boundary is taken to gain half of
what its neighbour stage has to spare. A Vt swap gains 17.8% of the delay of
the swapped cells, the median speed-up of the kit's SLVT cells over LVT at SS
(``build/grade1200/vt_delay.txt``, 200 cells, quartiles 17.2% and 18.6%).
Because every fix keeps the registers on every path, none of them changes
what is seen at the ports in any cycle. A pipeline stage added in the array
or the gate would delay every result write and the release of the landmark
slots by a cycle, which moves the result stream and the chain's credits, so
none is proposed.

The worst slack into each register stage of the two longest pipelines is
given in the following table, at both periods on the global route. It shows
where a stage boundary has room to move.

=================================  ==========  ==========
Stage (registers)                  0.8333 ns   0.9375 ns
=================================  ==========  ==========
array, lane magnitude              +32.9       +74.7
array, lane square                 +74.4       +141.1
array, sum of four (sum3)          +19.2       +44.2
array, sum of sixteen (sum4)       +55.7       +64.6
array, distance accumulator        +46.3       +67.0
gate, differences dx and dy        +167.0      +215.8
gate, squares xx, xy and yy        +27.6       +26.5
gate, low products                 +22.7       +31.1
gate, high products                +24.1       +39.2
gate, terms                        +60.6       +70.7
gate, pass                         +73.6       +125.2
=================================  ==========  ==========

4 Port Budgets
==============

The port paths at 0.8333 ns are set against their budgets in the following
table. A budget counts from the mean clock arrival at the registers, and what
is left inside is the period less the budget and the 28 ps of uncertainty,
before derate. Inside delay is from the pin to the register input for an
input, and from the clock pin of the register to the pin for an output.

====================  ======  ======  =====================================  ======  ======  ======
Ports                 Budget  Inside  Worst path                             Delay   0.8333  0.9375
====================  ======  ======  =====================================  ======  ======  ======
keypoint inputs       515     290     ``kp_valid`` to the front clock gate   101     +38.3   +81.0
``kp_ready``          515     290     register to pin                        160     +106.9  +184.7
``res_ready``         420     385     to the result FIFO head                258     +57.4   +125.4
result outputs        420     385     ``res_valid`` register to pin          261     +111.4  +187.6
chain inputs          330     475     ``chain_w_data[114]`` to its register  121     +277.7  +304.4
``chain_e_credit``    330     475     to the credit register                 98      +313.9  +424.9
chain outputs         330     475     register to ``chain_e_data[85]``       303     +147.3  +194.1
``chain_w_credit``    330     475     register to pin                        295     +164.3  +266.4
====================  ======  ======  =====================================  ======  ======  ======

Every port path keeps its budget at 0.8333 ns on global routes. The keypoint
inputs are the tightest: their worst path loses 108 ps to the early clock of
the loader's clock gate, and the data bits lose 110.8 ps to the shared hold
buffer (Section 3). Both fixes leave the port registers and cycles as they are.

5 Early Sign-off Check
======================

``signoff run signoff/mantella_fmu_1200.toml --early
build/grade1200/trial/flow/place/3_place.def --out build/signoff/grade1200-early
-j 4`` judged the grade's constraints and taps on the placed 0.8333 ns build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 8 s
   PASS  constrained  19 of 19 items passed, 142 s
   PASS  exceptions   3 of 3 items passed, 142 s
   PASS  sdc          23 of 23 items passed, 143 s
   figures: timed_endpoints=36874 exceptions=14 excepted_endpoints=740 max_delays_ns=0.8333
   SIGNOFF PARTIAL mantella_fmu_1200 (not signed off): 5 passed; not run: ...

6 Power and IR Drop
===================

Sign-off's power and drop checks were run on the global route of the
0.8333 ns build (``signoff run signoff/mantella_fmu_1200.toml --only power,ir
-D flow=build/grade1200/trial/flow -D
layout=build/grade1200/trial/flow/global/5_1_global --out
build/signoff/grade1200-power -j 4``). Both ended in error, because the checks
extract their parasitics from routed wires and a global route leaves none in
the DEF. The cause is the stage of the layout, not the tool or the design:

.. code-block:: text

   ERROR power        0 of 1 items passed, 248 s
           error run: extraction found no routed net; see .../grade1200-power/parasitics/SS.log
   ERROR ir           0 of 1 items passed, 248 s
           error run: extraction found no routed net; see .../grade1200-power/parasitics/SS.log
   SIGNOFF FAIL mantella_fmu_1200 (not signed off): 0 passed; failed: power, ir; not run: ...

The workload run of that check, on the trial's netlist at 0.8333 ns, ended
with ``BENCH PASS`` and 65.82 lane-cycles per candidate, the figure of 1.3.

``make grade1200-estimate`` estimates the power instead. It takes the
workload power of the 1.3 sign-off run (50.67 mW at TT, r13) part by part,
and scales each part by the ratio of the two builds' power on their global
routes at TT. That ratio comes from the timer's power report with every input
toggling once in ten cycles (``flow/grade1200/timing.tcl``), so it carries the
clock ratio of 1.125 and the grade's added cells, but no workload of its own.
The SRAMs' added power for the IR analysis is 2.25 and 0.675 mW a macro. The
static drop is the 1.3 sign-off figure scaled with the total. Both figures
are estimates and rest on the abstract SRAM models:

=========================  ===============  =====  ==============
Part                       1.3 sign-off     Ratio  Grade estimate
=========================  ===============  =====  ==============
cells, dynamic             15.91 mW         1.200  19.09 mW
cells, leakage             0.07 mW          1.042  0.07 mW
SRAMs, dynamic             23.26 mW         1.125  26.17 mW
SRAMs, leakage             1.03 mW          1.000  1.03 mW
SRAMs, added for IR        10.40 mW         1.125  11.70 mW
total                      50.67 mW         1.146  58.07 mW
static IR drop             2.362%                  2.71%
=========================  ===============  =====  ==============

The drop estimate stays under the 3% limit by about 0.3 points, against 0.64
for 1.3. The worst point of 1.3 is on VSS at ``u_lm_result``, where the SRAM
power weighs most, and the SRAM power rises by the full clock ratio.

.. image:: images/r14_grade_trial.png

The picture is drawn by the trial's global route stage with
``flow/picture.tcl`` from ``5_1_global.def`` of the 0.8333 ns build: the
SRAMs in green, the cells in grey, the chain pins at mid-height on the west
and east edges and the two pin windows on the south and north edges. The DEF
holds no global routes, so the picture shows the placement that they were
made on.

7 Size of the Job
=================

The trial does not show that the grade closes. It shows where the flow stands
before detailed routing. Given the shorter period, synthesis and the repair
after the tree take up the 93 ps that the stage loses without a change of
design. They cost 2.8% more cells after synthesis, and the repair resizes half
again as many cells and swaps nearly twice as many to another threshold
voltage. The global route then keeps +19.2 ps at SS on estimated parasitics,
7.3 ps less than at 0.9375 ns. The released 1.0 build read +25.6 ps on its
global route before and after the repair there (``build/flow/route/route.log``)
and +30.3 ps at sign-off (r10), so this estimate has tracked sign-off within a
few ps. The
grade, however, has 116 ends within 50 ps against 32, and its margin must
also carry the stages that this trial did not run: repair and detailed
routing, extraction, the corrected spare plan and the decap of a new base,
hold repair and sign-off at SS, TT and FF.

Nearly all of those ends lie in the classes of Section 3: 77 rows of the
global route's end report are in the gate's Mahalanobis pipelines, 28 in the
array and 12 in the loader's keypoint registers. The job is therefore to
bring these back to the margin that 1.3 signed off with (+31.9 ps), which
takes some 15 to 50 ps on each of these classes, and to keep the port paths
as they are. It is not 70 ps of new logic depth. The Vt mix gives the most
for the least work: the build uses 8.0% SLVT against the specification's 32%,
and the cells' leakage is 0.07 mW of an estimated 58 mW. The moves of the
array's and the gate's stage boundaries come next, at about 25 to 30 ps each.
The keypoint input's hold buffer, the loader's clock gate and the result
FIFO's ready path give the port paths back 60 to 100 ps each.

Correction (design review, rows 50 to 52): the gate's move gains nothing,
and neither the load enable nor the moved hold buffer gives the keypoint
inputs their estimate. The spare plan on a new base adds about 800 cells
(Section 8).

8 Not Run or Checked
====================

* No detailed route, repair after the global route, antenna check,
  extraction, DRC or LVS was run, so no setup or hold figure here is
  sign-off's. Hold is unrepaired in both builds (-10.7 ps at SS and -9.8 ps
  at FF at 0.8333 ns).
* Spare cells and decap, which 1.2 and 1.3 added after routing, are not in
  the trial. The corrected spare plan adds about 240 cells. Correction
  (design review, row 52): on a new base the plan adds the 561 spares of
  the base plan and the doubling, about 800 cells, not 240.
* Sign-off's power and drop checks can't judge a global route (Section 6).
  Power and drop are estimates scaled from the 1.3 sign-off run.
* The bench, coverage, mutants, equivalence and the scan shift simulation
  were not run at 0.8333 ns, apart from the workload run inside the power
  check. The SRAM access times rest on the abstract models.
* The shift mode was timed by the flow's summary only, and the TT corner only
  for power.
* The global route stage is held to the clock tree stage's end checks, since
  the flow's stage list has no entry for a global route alone.
* None of the fixes of Section 3 was tried, and their gains are estimates.
