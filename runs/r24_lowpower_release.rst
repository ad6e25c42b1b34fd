.. ============================================================================
.. r24_lowpower_release.rst
.. Release build of the low-power release
.. ============================================================================

=============================================
r24 Release Build of the Low-Power Release
=============================================

1 Run
=====

This run is the release build of 3.1 by ``make lowpower``: the 3.1 RTL
synthesized at 0.8333 ns, the floorplan of 3.0 with the utilization target
of 3.1, placement, the spare stage with spares and decap on the reserve of
run r23, the tree stage of 3.1, the route, filler, the routed ECO and the
pass that pads hold at FF alone in each mode and then checks setup, slew
and capacitance at SS (specification, Section 19). The sign-off command
then ran on it with ``-j 10 --record`` and again with ``--release``.

2 Build
=======

The routed layout is shown below (macros blue, spare cells red, decap
green).

.. image:: images/r24_lowpower_release.png
   :width: 100%

The tree stage moved the 90 clock gates to the centre of the clock pins
that they drive before the tree was built. Its power recovery took its
changes back as costing slack (``RSZ-9930``) and changed no cell. The
same recovery after the routed repair also took its changes back, and left
two routed nets without parasitics, which the ECO stage's end check
refused:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS 18.147, TNS -1.9, area -1.1%): it saved no area, or it cost slack.
   Check timed: not checked, 2 wired net(s) have no parasitics

It was taken out of the routed ECO, so 3.1 has no power recovery by
downsizing in effect. The spare stage placed 822 spare cells in 34
clusters, 15 doubled and one added, with 68 spare flip-flops and 130 ties
of at most 13 inputs. Each spare type stays in reach with any one spare
taken out, and the copy without ``spare_4_2`` fails the check. The decap
is 25,535 cells, 5,318 um2, 85.6 pF at TT (``flow/decap_values.py``),
against 85.1 pF in 3.0. The routed ECO changed 105 cells. The FF-alone
pass found one end at +6.0 ps in functional mode, padded it with one
buffer, and left +8.1 ps, and its check at SS then read:

.. code-block:: text

   func  slow  setup WNS     23.0 ps  TNS        0.0 ps      0 ends failing  max slew    0 pins  max capacitance    0 pins
   SS check of func passed
   shift slow  setup WNS    263.6 ps  TNS        0.0 ps      0 ends failing  max slew    0 pins  max capacitance    0 pins
   SS check of shift passed

3 Sign-off
==========

The release build passed every check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 142 s
   PASS  power        4 of 4 items passed, 717 s
   PASS  ir           2 of 2 items passed, 820 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mantella_fmu_low_power: 30 passed; not applicable: antenna, levels, faults, record

The sign-off figures against the targets of 3.1 are given in the following
table, with those of 3.0 (run r21).

==================================  ==================  ==================  ==================
Figure                              Target              Run r21 (3.0)       Run r24 (3.1)
==================================  ==================  ==================  ==================
``power_mw`` at TT, workload        54.9 mW             59.91 mW            51.85 mW
The cells' part of it               none                20.98 mW            12.91 mW
Setup at SS, functional             0 ps                +50.6 ps            +21.2 ps
Setup at SS, scan shift             0 ps                +230.9 ps           +275.7 ps
Hold at SS and FF                   0 ps                +24.6, +4.8 ps      +20.6, +5.9 ps
Hold at FF in the flow              7 ps                +7.7 ps             +8.1 ps
``clk`` insertion and skew at SS    350 ps, 80 ps       224.2-259.9, 35.7   241.1-282.8, 41.7
Static IR drop, VSS and VDD         3% per rail         1.55%, 1.19%        1.47%, 1.15%
Utilization, placed and routed      63.2 to 67.7%       64.5%, 65.8%        63.6%, 65.0%
SLVT share                          32%                 12.2%               16.1%
Lane-cycles a candidate             66                  65.82               65.82
Placed cells                        none                37,390              34,338
Models against the macro            10 ps               1.99 ps             1.99 ps
==================================  ==================  ==================  ==================

The power and the drop rest on the abstract SRAM views and are estimates.
Of the clock gates' enables, the worst setup at SS is +80.0 ps, on the
final pass's queue gates from ``res_ready``, and the worst hold at FF
+31.7 ps, on the chain's west gate from ``chain_w_valid``. The mutant draw was 100% and 95% in control logic, and coverage 99.6% of
lines and 98.5% of branches. The project's exit criteria met 23 of 23,
with the chain paths between two abutted 3.1 models at setup +436.86 ps
at SS and hold +131.95 ps at SS and +53.73 ps at FF. The routed netlist is
equivalent to the 3.1 RTL, the scan shift passes through all 16 chains,
the four-state check passes, the LEF matches that of 3.0 with every pin's
place fixed (a copy with ``chain_w_valid`` moved one track fails it), the
twins are 133 with none mismatched, and the feed points written from the
routed DEF equal those of 3.0. The run with ``--release`` ended ``SIGNOFF
PASS mantella_fmu_low_power: 31 passed``, the record check included.

4 Power
=======

The power of 3.0 and 3.1 from their sign-off reports, split by
``flow/lowpower/power_split.py`` at a clock pin slew of 10 ps, is given in
the following table in mW. At 20 ps the estimate exceeded the internal
power of 14 gated configuration flip-flops of 3.1 by up to 3.1%, which the
script refuses. At 10 ps both reports pass, and 3.0's estimate moves by
0.003 mW.

=================================  ========  ========  ========
Class                              3.0       3.1       Change
=================================  ========  ========  ========
Clock tree buffers and wires       3.622     2.565     -1.057
Clock gates                        0.055     0.207     +0.152
Flip-flop clock pins (estimate)    6.460     2.818     -3.643
Other flip-flop power              2.694     2.052     -0.643
Combinational cells                8.147     5.268     -2.879
SRAM views                         27.228    27.245    +0.017
Assumed SRAM power                 11.700    11.700    0
``power_mw``                       59.906    51.853    -8.053
The cells' part                    20.979    12.909    -8.070
=================================  ========  ========  ========

The views' internal power is 25.859 mW in both, so the whole saving lies
in the cells, and the cells' part fell by 38.5%. The units that gained
gates fell most, as the following table gives in mW. Of the combinational
cells, the hold buffers fell from 0.931 to 0.277 mW, the repair buffers
from 1.650 to 0.997 mW and the logic without a unit name from 5.519 to
3.953 mW, because the gated registers no longer feed new values into
their cones in every cycle.

=====================  ========  ========  ========
Unit                   3.0       3.1       Change
=====================  ========  ========  ========
u_gate                 2.582     0.899     -1.682
u_loader               1.131     0.619     -0.512
u_chain                0.928     0.290     -0.639
u_final_pass           0.482     0.052     -0.430
u_tracker              0.623     0.269     -0.354
u_ctrl                 0.403     0.065     -0.338
u_fetch                0.709     0.597     -0.112
u_array                2.050     1.984     -0.066
Top-level clock tree   3.443     2.377     -1.066
=====================  ========  ========  ========

The saving is 8.07 mW against the 4.9 mW that Section 19.8 listed. The
tree (1.07 mW against about 0.7 mW) and the combinational cells (2.88 mW,
where Section 19.8 named only the loader's and the chain's data at about
0.5 mW) account for most of the difference.

5 Hold at FF in the flow and in sign-off
========================================

The flow's one-corner report at FF and sign-off's table were compared end
by end (``make lowpower-hold-offset``). Of the 18,321 ends in both, the 200
nearest to failing at sign-off read on average 1.20 ps better in the flow,
and at most 4.19 ps better. The worst ends at sign-off are the SRAM write
data inputs, as the following lines give, so the flow's worst end of
+8.1 ps and sign-off's +5.92 ps lie on different paths.

.. code-block:: text

   u_desc_bank1.u_macro/wd_in[132]                  sign-off    5.92 ps  flow   10.10 ps
   u_desc_bank1.u_macro/wd_in[46]                   sign-off    6.08 ps  flow    9.99 ps
   u_desc_bank0.u_macro/wd_in[46]                   sign-off    6.16 ps  flow   10.05 ps

The flow and sign-off read the same typical-only timing view of the SRAMs
at FF, so the difference lies in the wire to the macro pin, as extracted
and delayed by each. It was not traced further. The 7 ps margin in the
flow leaves sign-off's hold at +5.9 ps, above its limit of 0 ps.

6 Unchecked or open
===================

The power recovery by downsizing, which the specification asks for after
the tree and after the routed repair, changed no cell: the tool took its
changes back in both stages, and the second was then taken out. The cells'
part still fell below the goal. The spare stage sizes the decap by the
charge rule on the flow's own activity estimate, as in 3.0, not on the
13% lower current that 3.1's sign-off measured, so the 85.6 pF are sized
for a current above 3.1's. The GDS of 3.1 is written without dates
(``GDS_NO_TIMESTAMPS=1``), and its bytes are compared with a clean
rebuild's in run r25. No dynamic drop analysis was run.
