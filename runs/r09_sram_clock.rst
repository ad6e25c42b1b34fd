.. ============================================================================
.. r09_sram_clock.rst
.. SRAM clocks at the registers' early edge
.. ============================================================================

=============================
r09 SRAM Clock
=============================

1 Run
=====

After r08 the SRAM clocks arrived inside the registers' window, and at FF
the four small SRAMs still took 29 to 38 ps of hold cells on average at
each input, against a capture clock 19 to 23 ps later than the launching
registers. This run moves the SRAM clocks to the early edge of the window
where the tree allows it (specification, Section 9). The layout was rebuilt
from the clock tree with ``make eco`` and judged by
``signoff run signoff/mantella_fmu.toml --record --out build/signoff/r09``
in both modes at SS, TT and FF. The verdict was:

.. code-block:: text

   SIGNOFF PASS mantella_fmu: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. image:: images/r09_route.png

2 Change and attempts
=====================

Three placements of the SRAM clock buffer were tried, each through the ECO
in a build folder of its own, with the project's clock report at SS over
every register and SRAM clock pin.

+------------------------------------+------------+------------+------------+---------+
| Attempt                            | hold cells | setup (ps) | SRAMs at   | spread  |
|                                    |            |            | SS (ps)    | SS (ps) |
+====================================+============+============+============+=========+
| leaf level for all (r08)           | 1,465      | +25.4      | 241 to 262 | 34.0    |
+------------------------------------+------------+------------+------------+---------+
| two levels up for all              | 1,207      | +34.4      | 199 to 262 | 63.3    |
+------------------------------------+------------+------------+------------+---------+
| two levels up within 20 um, with   | 1,305      | +24.9      | 219 to 261 | 41.4    |
| a BUFx4 in front (r09)             |            |            |            |         |
+------------------------------------+------------+------------+------------+---------+

The setup figures here are the flow's own. Two levels up for all put the
SRAMs 29 ps before the earliest register and the far banks, whose buffer then
stood beside a sibling 97 um away, at 286 ps on the tree's estimate, and its
spread of 63.3 ps broke the plan's 60 ps. That attempt was dropped at the
ECO. The kept form takes the upper level only where a sibling stands within
20 um of the pin, which holds for ``u_cell_index``, ``u_kp_pos``,
``u_desc_bank2`` and ``u_desc_bank3``, and puts a BUFx4 in front, which brings
them back to 219 to 232 ps, the early edge of the registers. The north banks
and the two SRAMs in the north-east keep the leaf level. At FF the skew
seen by the SRAM inputs fell from 19 to 25 ps to 8 to 16 ps on the four
SRAMs that moved, and their mean hold cells from 6 to 36 ps to 2 to 19 ps.

3 Before and after
==================

The following table compares the sign-off figures of r07, r08 and r09.

==============================  ================  ================  ================
Figure                          r07               r08               r09
==============================  ================  ================  ================
verdict                         OPEN (drc)        FAIL (record)     PASS
setup slack, func SS            +36.9 ps          +36.2 ps          +30.3 ps
setup slack, shift SS           +320.2 ps         +298.8 ps         +325.9 ps
hold slack, SS / FF             +21.6 / +2.46 ps  +16.1 / +4.39 ps  +18.7 / +3.80 ps
hold cells                      6,919             1,465             1,305
placed cells                    40,441            35,024            34,819
cell area                       6,370.4 um2       5,908.9 um2       5,893.6 um2
utilization                     53.0%             51.8%             51.8%
RVT cells                       16.8%             3.8%              3.7%
SLVT cells                      5.4%              6.2%              6.2%
power (workload, TT)            51.1 mW           50.5 mW           50.5 mW
static IR drop                  2.36%             2.36%             2.36%
drc markers (sampled)           128               0                 0
clock insertion at SS (own)     228.9 to 277.8    227.6 to 261.6    219.3 to 260.7
clock spread at SS (own)        49.0 ps           34.0 ps           41.4 ps
register skew at SS (sign-off)  24.1 ps           24.4 ps           20.3 ps
==============================  ================  ================  ================

The hold cells of r09 finally drive 414 scan inputs, 591 data inputs (561
of them on paths from input ports), 258 SRAM inputs and 42 other cells
(``make hold-budget``). At the 200 ends nearest to failing, sign-off read FF
hold up to 4.08 ps worse than the flow, within the ECO's margin of 7 ps. The
chain hops at SS stayed met with at least 162.6 ps (specification,
Section 8.3). Global routing ended with an overflow of one track on one
gcell edge, which detailed routing resolved with no violation.

4 Not done
==========

The north banks' clocks could not be moved, because no clock buffer stands
within 50 um of their pins, and a buffer driving the long wire was slower
(the second attempt). The SRAM figures rest on the abstract models and are
estimates, and the drc run reads 79 of the die's 392 windows.
