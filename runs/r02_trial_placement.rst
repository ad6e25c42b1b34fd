.. ============================================================================
.. r02_trial_placement.rst
.. Trial netlist placed on the designed floorplan
.. ============================================================================

===========================
r02 Trial Netlist Placement
===========================

1 Run
=====

The full-size RTL at L = 32 (commit ``fca081b``) was taken through
``make synth floorplan place picture check`` on the trial outline of
276.48 by 138.24 um. Scan flip-flops were swapped in after the floorplan and
stitched into 16 chains after global placement. Timing is at SS with ideal
clocks, placement parasitics, 5% derate and 28 ps of uncertainty.

The picture of this run was drawn too coarsely to show the cells and was not
kept. The floorplan is the same as in :doc:`r03_gate_turnaround`, whose
picture shows it.

2 Floorplan
===========

The four descriptor banks stand upright in two facing pairs, the north pair
west of the centre and the south pair east of it, and only R0 and MY are used.
The floorplan check reported every item as PASS except the utilization, which
is OPEN until the outline is frozen:

.. code-block:: text

   OPEN  utilization     52.3% of 37329 um2 (cells 5855, macros 13654); target 53.0% gives a core of 271.3 x 135.7 um
   PASS  chain twins     133 pairs; 0 differ in offset, layer or width
   PASS  scan chains     16 chains of 81 to 559 flops (at most 800)
   INFO  read channels   78 logic cells in the channels between facing banks

3 Timing
========

The worst setup path runs through the distance array's adder tree, a chain
of full adders from a lane's square register to the first tree stage:

.. code-block:: text

   Startpoint: u_array.g_lane[8].u_lane.square[0]$_DFF_P_
   Endpoint:   u_array.sum3[2][16]$_DFF_P_
     887.8   data arrival time
     880.2   data required time
      -7.6   slack (VIOLATED)

The figures before and after the datapath changes of commit ``dbfe9d5``
(gate entry register, Mahalanobis and tracker paths) are given in the
following table.

=======================  ==========  ==========
Figure                   before      after
=======================  ==========  ==========
WNS at SS (ps)           -5.2        -7.6
TNS at SS (ps)           -5.4        -9.3
intake to gate (ps)      +118        +278
gate worst (ps)          +19.1       +12.4
tracker worst (ps)       +64.2       +20.4
placed cells             33,609      32,883
=======================  ==========  ==========

The worst path moved into the array, which the change did not touch, and the
WNS stays inside the 47 ps (5% of the period) allowed for the trial netlist.
The early sign-off run on the placed DEF passed lock, placement (taps), sdc,
constrained and exceptions.

4 Floorplan check on a bad input
================================

The floorplan check was run once on a copy of this run's placed DEF with
``u_desc_bank2`` turned from MY to R90. It exited with status 1 and four
failures: the orientation lies outside R0, R180, MX and MY, the bank comes
closer than two halos to ``u_desc_bank3``, two macros' pin edges face no free
channel, and 367 cells lie inside the keep-outs. The floorplan stage itself
refuses such a macro as well.

5 Not checked
=============

Hold, clock insertion and skew, routing, DRC, IR drop and the full sign-off
run need the clock tree and routing, which this run did not reach.
