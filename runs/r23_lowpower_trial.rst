.. ============================================================================
.. r23_lowpower_trial.rst
.. Trial build of the low-power release
.. ============================================================================

=============================================
r23 Trial Build of the Low-Power Release
=============================================

1 Run
=====

This run is the trial build of 3.1 by ``make lowpower-trial`` and ``make
lowpower-growth``: the 3.1 RTL synthesized at 0.8333 ns, the floorplan of
3.0 with the utilization target of 3.1, placement, the clock tree stage of
3.1 (gates moved to the centre of their registers, repair, power recovery)
and the route, without spares or decap. It was made after two release
builds had stopped in the spare stage and the tree stage, and it measures
what the tree and repair add in each decap tile of 3.1's own placement.

2 First release builds
======================

The first ``make lowpower`` stopped in the spare stage:

.. code-block:: text

   coverage pass 13: 6 changes
   Error: spare coverage still fails after 12 passes

The stage hangs each spare flip-flop on the clock net of the nearest
flip-flop that runs on the free clock and puts it beside that flip-flop.
In 3.0 such a flip-flop lay near every cluster. In 3.1 most flip-flops
stand behind gates, which the stage leaves out, so the spares landed far
from their clusters, and 504 cells had no spare flip-flop within the
64.6 um reach. The spare flip-flops of 3.1 stay at their clusters, still
on the free clock (``flow/lowpower/spares.tcl``), and the plan then
converged in 3 passes.

The second build stopped in the tree stage, whose hold repair found 1,536
ends under the margin and had room for 521 hold cells:

.. code-block:: text

   [INFO RSZ-0046] Found 1536 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 521 hold buffers.
   [WARNING RSZ-9913] No room was found in the rows for more hold cells.

The spare stage had kept a decap reserve sized on 3.0's trial
(``flow/compact/spare_growth.txt``, 216 um2), but the gated branches of
3.1 arrive later than the free ones and take hold cells where 3.0 took
none. This trial measures 3.1's own growth.

3 Figures
=========

The trial's tree stage put in 1,414 hold cells and its route stage 546
more, and its layout grew by 386.4 um2 in 167 tiles of 10 um, which
``flow/lowpower/spare_growth.txt`` keeps (written by
``flow/grade1200/spare_reserve.py``). The route stage's figures are given
in the following table, from the flow's own reports, with hold before the
ECO.

==================================  =====================
Figure                              Run r23
==================================  =====================
Setup at SS, functional             +33.3 ps
Hold at SS and FF                   +20.0 ps, -1.0 ps
Global route overflow               1 track on 1 edge
Standard cells                      34,116, 5,892 um2
SLVT share                          15.0%
==================================  =====================

The power recovery after the tree took its changes back as costing slack
(``RSZ-9930``), so it changed no cell. No spare, decap, ECO or
sign-off was run on the trial.
