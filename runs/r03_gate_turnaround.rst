.. ============================================================================
.. r03_gate_turnaround.rst
.. Gate turnaround and the throughput goal
.. ============================================================================

===========================
r03 Gate Turnaround
===========================

1 Failing figure
================

The sustained workload of the testbench (``+test=workload``) measured
66.04 lane-cycles a candidate against the specification's goal of at most
66, on commit ``34ed06a``. The figure is the difference of two frames' match
windows over the difference of their candidate counts, so fixed latencies
cancel, and its bound with those latencies in is printed beside it:

.. code-block:: text

   figures: bench_lane_cycles_per_candidate=66.04 bench_lane_cycles_per_candidate_bound=66.44

2 Cause
=======

One landmark in ten of the workload has no candidate or one. Such a landmark
leaves the array idle until the gate has tested the next landmark's cells,
so every cycle of the gate's landmark turnaround shows there. The entry
register in front of the gate-box adders, added in commit ``dbfe9d5`` for a
path that already had +118 ps after placement, cost one cycle at each
turnaround (the bound rose from 66.20 to 66.44 with it).

3 Fix
=====

The landmark is taken straight into the gate-box registers again (commit
``9df11d3``). The other changes of ``dbfe9d5`` stay. The figures before and
after are given in the following table.

=====================================  ==========  ==========
Figure                                 before      after
=====================================  ==========  ==========
lane-cycles a candidate (goal 66)      66.04       65.82
bound with fixed latencies             66.44       66.20
typical frame, four destinations       134.37      132.61
placed WNS at SS (ps)                  -7.6        +2.5
placed TNS at SS (ps)                  -9.3        0.0
placed cells                           32,883      32,824
placed cell area (um2)                 5,698       5,673
SLVT share                             6.4%        7.4%
=====================================  ==========  ==========

The placed design was proved equal to the RTL again, and the floorplan check
passed with the utilization OPEN at 52.2% of the trial outline.

.. image:: images/r03_place.png
   :width: 700

4 Not checked
=============

The typical frame is reported without a goal. It is limited by the chain,
which feeds each of four busy instances one landmark every 20 cycles.
Hold, clocks, routing and IR drop are not reached by this run.
