.. ============================================================================
.. r04_first_route.rst
.. First run from placement to GDS
.. ============================================================================

======================
r04 First Route to GDS
======================

1 Run
=====

The placed design of r03 (32,824 cells, WNS +2.5 ps at SS) was taken
through the stages after placement with
``make BUILD=build/trial THREADS=8 eco gds`` on 8 threads. The core clock
enters at the clk pin in the north edge's centre, and a trunk of two BUFx24
buffers, at the pin and at the die centre, carries it there at twice the
spacing. The tree builder keeps the trunk and builds the tree below the
centre with a skew limit of 40 ps and clock wires estimated on M5. The SRAM
clock pins are taken off before the tree is built, and each then gets a
buffer of its own, fed from the net above the nearest leaf of the register
tree. From the tree on, the slow and the fast corner are loaded together, so
that hold is repaired at both. The timing reports read one mode and corner
in each session, with extracted parasitics after routing.

The whole flow from synthesis took about 3.5 minutes. The stage times are
given in the following table.

============  ==========  ========================
Stage         Run (s)     Reports (s)
============  ==========  ========================
synthesis     7           n/a
floorplan     2           n/a
placement     9           n/a
clock tree    25          4 x 3
routing       18          4 x 4 to 5, picture 6
finishing     2           n/a
GDS merge     44          n/a
ECO           13          4 x 4 to 5, GDS 50
============  ==========  ========================

2 Results
=========

The figures after each stage are given in the following table. WNS and TNS
are setup figures of the functional mode, and hold is the worst hold slack.
Clock figures are taken without derates over the 8,328 register and 8 SRAM
clock pins of ``clk``, midway between the early and the late arrival.

==========================  ==============  ==============  ==============
Figure                      clock tree      routing         ECO
==========================  ==============  ==============  ==============
WNS at SS (ps)              +26.7           +31.9           +31.9
TNS at SS (ps)              0.0             0.0             0.0
hold at SS (ps)             +16.4           +12.3           +12.3
WNS at FF (ps)              +182.9          +202.1          +202.1
hold at FF (ps)             +5.4            -6.1            +1.7
insertion at SS (ps)        243.6 to 303.9  228.0 to 281.5  228.0 to 281.5
clock spread at SS (ps)     60.3            53.4            53.4
insertion at FF (ps)        147.3 to 189.1  141.1 to 171.4  141.1 to 171.4
clock spread at FF (ps)     41.8            30.3            30.3
placed cells                38,750          40,071          40,074
cell area (um2)             6,205           6,327           6,327
SLVT share                  4.6%            4.5%            4.5%
global route overflow       n/a             0               n/a
router violations           n/a             0               0
==========================  ==============  ==============  ==============

The tree of ``clk`` has 643 buffers in 7 levels below the trunk, and that of
``hclk`` 5 buffers for its 85 registers. Hold repair after the tree added
5,470 buffers, most of them on the SRAM inputs, whose hold time is 50 to
75 ps at the fast corner. Repair on the global routes added another 1,321.
The latest clock pins are those of the two north banks (281.5 and 280.7 ps
at SS), whose buffers hang on a net whose driver stands 99 and 75 um away.
The ECO mended the two hold misses at FF with 3 cells and rerouted 5 nets.
After the tree, the SE pins of 26 clock gates on ``test_mode`` show slews of
up to 501 ps against the limit of 320 ps. The repair on the global routes
mends them, and no limit is missed after routing.

The same flow without the trunk, with the tree builder working from the
clk pin, is compared in the following table at the end of the ECO.

==========================  ==============  ==============
Figure                      tree builder    trunk
==========================  ==============  ==============
WNS at SS (ps)              +32.3           +31.9
hold at FF (ps)             +1.2            +1.7
insertion at SS (ps)        219.1 to 271.4  228.0 to 281.5
clock spread at SS (ps)     52.3            53.4
hold buffers at the tree    5,490           5,470
placed cells                40,299          40,074
==========================  ==============  ==============

The trunk costs about 10 ps of insertion and keeps the clock's entry where
the plan puts it, so the flow keeps it. At twice the width as well as twice
the spacing, the trunk left global routing one track short on M6, where the
straps take most of the tracks, so it is routed at the normal width.

.. image:: images/r04_route.png
   :width: 700

3 Failures
==========

In scan shift mode, setup fails by 2,333 ps at SS on two endpoints, the
stages of ``u_core_reset_fabric``. The shift constraints give ``rst_n`` an
input delay of 3,000 ps on ``clk``, and the crossing bound of 937.5 ps from
``clk`` to ``hclk`` then applies from the port to the synchronizer. The
functional mode gives the same port 281.25 ps and meets the bound. The
constraints are unchanged by this run.

A full H-tree was tried in a build folder of its own: buffers from the north
pin to the centre, then east and west and on to four quadrant taps, with the
tree builder below the taps and below each of the 30 clock gates. The taps
took 146 to 1,991 sinks, and their trees were built apart, so their latencies
ran from 83 to 143 ps. The spread at SS came out at 229 ps (insertion 219 to
448 ps), and hold repair then needed 7,728 buffers and still missed by
189 ps. The H-tree below the centre is therefore left to the tree builder.

4 Not checked
=============

Sign-off was not run on this layout. The trunk's layers are the router's
choice, since no layer range was set for single nets. The router checks none
of the technology LEF's density rules (DRT-9890), and the kit has no antenna
rules, so the antenna check found nothing to judge. The SRAMs stay LEF
abstracts in the GDS, since the kit has no layout of them, and their timing
rests on a typical view, so figures at their pins are estimates.
