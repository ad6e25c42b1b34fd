.. ============================================================================
.. r15_clock_periods.rst
.. Testbench at other core clock periods
.. ============================================================================

===========================================
r15 Testbench at Other Core Clock Periods
===========================================

1 Finding
=========

The 1.2 GHz grade is to be judged by the testbench that judged release 1.3,
run at 0.8333 ns. The sign-off command gives every bench run the first
clock's period as ``+period_ns``, so a copy of a configuration whose design
description has another period runs the whole testbench at that period.
``tests/bench_periods.py`` makes such copies under ``build/periods`` and
runs ``signoff run COPY --only lock,design,bench`` for each, failing on any
item that does not pass.

On the released testbenches (commit ``4ab62e0``) the 1.0 and 1.1 benches
passed at 0.9375, 0.8333 and 1.25 ns. The 1.3 bench failed its abort run at
0.8333 and at 1.25 ns:

.. code-block:: text

   FAIL  mantella_fmu_metal3-0.8333   FAIL    159 s  failed: bench/run/test=abort
   pass  mantella_fmu_metal3-0.9375   PARTIAL 150 s
   FAIL  mantella_fmu_metal3-1.25     FAIL    169 s  failed: bench/run/test=abort

The entry sweep of that run sent the landmark end record at fixed offsets,
15 to 18 and 34 to 37 ``clk`` cycles after an anchor edge of ``hclk``, and
took anchors from a fixed band of ``clk`` phase (0.02 to 0.27 ns). Both were
set for 0.9375 ns and for the latency of the design's register crossing. At
0.8333 ns the writes cross more ``clk`` cycles after the anchor, so RATIO
was old at all four points of its window, and DIST_MAX at all four of its.
Nothing showed a fault of the design (design review, row 48).

2 Fix
=====

Every figure of the sweep now comes from the clocks or from port events of
the same run (``eco/metal3/bench.patch``):

* A first point sends the end record two cycles after both writes complete.
  It gives the times of the writes' address phases and completions from the
  anchor, the step from the bench's send cycle to the end record on the
  pins, and the latency from the end record to ``kp_ready``.
* The writes then start enough ``hclk`` cycles after the anchor for two
  points to lie before the last offset at which the interface rules of
  Section 7 give the old value.
* The sweep takes every offset from two points before that one to two after
  the first at which the rules give the new value of DIST_MAX.
* Every anchor has the same count of ``clk`` edges up to each ``hclk`` edge
  that the writes span, with no edge nearer than 2 ps, so the crossings take
  the same cycles at every point. A reference anchor is the first edge whose
  clearance over those edges is at least a quarter of what that many edges
  can always have.
* Each register must change from old to new exactly once, with at least two
  points on each side that the rules make certain from that point's own
  port events. Each point keeps the checks of the former sweep: the bounds
  of Section 7, a fixed step and latency, and write events at the same
  ``hclk`` edges from the anchor.

The testbenches of 1.0 and 1.1 had no such constant and are unchanged. One
latency that the 1.0 testbench relied on was not stated in the interface
specification: a write pending when ``rst_n`` asserts may complete with
OKAY within three ``hclk`` periods. It is counted in ``hclk`` periods, so it
does not move with the core clock, and Sections 7 and 9.1 now state it
(design review, row 49).

3 Runs at Three Periods
=======================

The following table gives the verdicts of ``tests/bench_periods.py`` in run
r15 (Section 5), each the lock, design and bench checks of one
configuration's copy with every bench run at that period.

============================  ======  ======  ======
Configuration                 0.9375  0.8333  1.25
============================  ======  ======  ======
1.0 (mantella_fmu)            pass    pass    pass
1.1 (mantella_fmu_eco1)       pass    pass    pass
1.3 (mantella_fmu_metal3)     pass    pass    pass
============================  ======  ======  ======

Each pass is SIGNOFF PARTIAL with the lock, the design (the period applied
within 1%) and all 12 bench runs passed. The 1.2 configuration has the 1.1
testbench and is not run again. The run's step log ends:

.. code-block:: text

   pass  mantella_fmu_metal3-0.9375   PARTIAL             179 s
   pass  mantella_fmu_metal3-0.8333   PARTIAL             157 s
   pass  mantella_fmu_metal3-1.25     PARTIAL             172 s
   bench periods: 9 of 9 passed

The sweep of the 1.3 abort run at each period is given in the following
table, from the bench logs of those runs. Offsets count ``clk`` cycles from
the anchor, and the change lies between the two offsets given.

=======  ======  ========  ==========  ===============  ==================
Period   Writes  Offsets   Points      RATIO changes    DIST_MAX changes
=======  ======  ========  ==========  ===============  ==================
0.8333   2       3 to 53   51          13 to 14         34 to 35
0.9375   2       1 to 47   47          12 to 13         33 to 34
1.25     3       1 to 42   42          10 to 11         26 to 27
=======  ======  ========  ==========  ===============  ==================

The writes start the given number of ``hclk`` cycles after the anchor. At
each period the end record reaches the pins one cycle after the bench sends
it, and ``kp_ready`` rises five cycles later. RATIO had 3 or 4 certain old
points and 22 to 28 certain new ones, and DIST_MAX 19 to 25 certain old and
3 to 7 certain new. The abort run now simulates 54 to 63 us against 15 us,
0.2 to 0.3 s in the sign-off's RTL bench.

4 Bad Input
===========

``make metal3-mutants`` gained mutant 18 of the 1.3 changed lines: the
engine copy of ``REJECT_SINGLE`` is inverted when a RATIO write reaches the
core in the cycle of the Load entry. Only a write that meets the entry in
exactly that cycle can show it. With the changed testbench the target
caught 17 of 18 mutants in one bench build of 24 minutes, the lost reset of
the copy being the listed equivalent, and only the abort run caught
mutant 18, at the point where RATIO changes:

.. code-block:: text

   ERROR at 20663.576 ns: entry offset 12: restarted frame's 3 records match no RATIO and DIST_MAX values
   BENCH FAIL abort: entry offset 12: restarted frame's 3 records match no RATIO and DIST_MAX values
   18 copy_write_collision     caught    test=abort:fail

The 16 mutants that the former testbench caught are caught again, by the
same runs. ``tests/bench_periods.py`` was seen to fail on the former 1.3
testbench (Section 1).

5 Clean Checkout
================

Run r15 is one ``make signoff-all`` on a clean checkout of commit
``4658e6e`` (``THREADS=8 SIGNOFF_THREADS=10``), with the locked limits
copied in. It rebuilt 1.0 to 1.3, ran every check of each release with its
own configuration, and then the period runs of Section 3. It passed all 70
steps in 85 minutes:

.. code-block:: text

   SIGNOFF PASS mantella_fmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mantella_fmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mantella_fmu_base2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mantella_fmu_metal3: 31 passed; not applicable: antenna, levels, faults
   exit criteria: 23 of 23 met        (each of the four builds)
   signoff steps: 70 passed, 0 failed

The sign-off figures of each build equal those of its release run, since
no design input changed, and the 1.3 layout is that of record r13:

.. image:: images/r13_metal.png

Those of 1.3 are given in the following table.

===============================  ==============  ==============
Figure                           1.3 (r13)       1.3 (r15)
===============================  ==============  ==============
setup slack, func SS             +31.90 ps       +31.90 ps
hold slack, func SS              +18.21 ps       +18.21 ps
hold slack, func FF              +3.31 ps        +3.31 ps
setup slack, shift SS            +252.22 ps      +252.22 ps
power (workload, TT, estimate)   50.67 mW        50.67 mW
static IR drop (estimate)        2.362%          2.362%
lane-cycles per candidate        65.82           65.82
mutant draw, all and control     93.3%, 95%      93.3%, 95%
===============================  ==============  ==============

The longer sweep costs the gate-level runs of the abort test about 27 s
each on the routed 1.3 netlist (58 us simulated), and the 1.3 gate-level
check took 718 s. CI runs the 1.3 period step at 0.8333 ns besides its
function step at 0.9375 ns.
A dry run of CI on a clean clone of commit ``5c113c3``, with an empty home
folder and ``THREADS=4`` on an otherwise idle machine, passed all 21 steps
in 1,554 s (26 minutes). The period step took 169 s and the 1.3 function
step 516 s. The last dry run before the change, with other runs sharing the
machine, took 22.5 minutes.

6 Not Run or Checked
====================

* The bench runs at 0.8333 and 1.25 ns are RTL runs only. Gate-level
  simulation, coverage and the mutant draw ran at each configuration's own
  period, 0.9375 ns.
* The interface specification states the ``hclk``-cycle bounds after
  ``rst_n`` for the rated clocks. They held at 1.25 ns, and no slower period
  was tried.
* The testbench keeps its 2.501 ns ``hclk`` at every core period, so at
  0.8333 ns the two clocks drift by about 1 ps a cycle of ``hclk``, and an
  anchor may be found only after several hundred cycles.
