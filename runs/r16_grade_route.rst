.. ============================================================================
.. r16_grade_route.rst
.. Routes of the 1.3 RTL at the grade's period
.. ============================================================================

===============================================
r16 Routes of the 1.3 RTL at the Grade's Period
===============================================

1 Run
=====

The trial of run r14 stopped at a global route. These runs take the same
1.3 RTL at 0.8333 ns through the flow's own clock tree, route and routed ECO
stages, before any spare cells or decap, to see where timing stands on
extracted wires and which settings of the repair help. Every run starts
from the trial's placement (``build/grade1200/trial/flow``, copied) and is
made with the grade's constraints on the make command line, for example::

   make BUILD=build/grade1200/probe2/flow RTL_FILES="<1.3 RTL>" \
       SYNTH_SDC=constraints/grade1200/func.sdc LAYOUT_SDC=constraints/grade1200/layout.sdc \
       SDC_DIR=constraints/grade1200 SETUP_MARGIN=30 HOLD_MARGIN=8 \
       ECO_SCRIPT=flow/grade1200/eco.tcl ECO_SETUP_MARGIN=20 eco

They ran at commits ``b249fe1`` to ``e743ebd``. The builds lie under
``build/grade1200/probe*`` and are not part of any release.

2 Figures
=========

The runs and their figures are given in the following table. Setup and hold
are the flow's own reports of the functional mode on extracted wires (on
placement estimates for the tree), at SS for setup and at FF for hold. The
margins are the repair's aims after the tree and after the global route.

======  =============  ===========  ==============  ===============  ==============
Build   Setup / hold   Tree setup   Route setup     Route hold FF    ECO setup,
        margins (ps)   SS (ps)      SS (ps)         (ps)             hold FF (ps)
======  =============  ===========  ==============  ===============  ==============
probe   5 / 5          +21.1        +4.7            +1.3             not run
probe2  30 / 8         +29.9        +8.7            +1.4             +13.7, +7.4
probe3  60 / 8         +22.1        +6.9            +0.3             not run
probe4  30 / -20       +29.9        +47.2           -16.1            +9.0, +7.1
======  =============  ===========  ==============  ===============  ==============

Every route ends with no overflow and one cut-spacing marker of the router.
The ``clk`` insertion of probe2 at SS is 224.2 to 255.5 ps (31.3 ps of
skew), SLVT is 8.2% of the cells and the cell area 6,009.8 um2.

.. figure:: images/r16_grade_route.png
   :width: 100%

   Routed probe2, the 1.3 RTL at 0.8333 ns with the grade's repair margins.

3 Worst Paths
=============

After the route of probe2 only 31 ends lie within 40 ps at SS, and all are
``kp_data`` into ``u_loader.front_beat``. Every class inside the core keeps
40 ps or more. The worst path holds three hold cells and the port buffer,
which has been sized to a hold cell:

.. code-block:: text

   515.0  766.8 v input external delay
    65.1  833.3 v input3143/Y (HB2xp67_ASAP7_75t_R)
    92.5  925.7 v hold5607/Y (HB3xp67_ASAP7_75t_R)
    42.8  968.5 v _46222_/Y (AO32x1_ASAP7_75t_L)
    33.7 1002.2 v hold6407/Y (HB1xp67_ASAP7_75t_R)
           8.7   slack (MET)

The keypoint inputs may change at the mean clock arrival, and the loader's
beat registers hang on the leaves of its clock gates. At FF those leaves
arrive about 20 ps after the mean, so each input needs about 35 ps of delay
for hold there. The kit's hold cells are about 2.5 times slower at SS, and
the inputs have 290 ps inside the macro at SS. The same ``kp_data[105]``
keeps 27.4 ps of hold at FF through its first two cells, more than the
margin asks.

A larger setup aim does not help (probe3), since the repair can't take out
hold cells. Leaving hold to the routed ECO (probe4) frees the route stage,
but the ECO then adds 868 hold cells at once and the keypoint inputs lose
the room again, now at ``kp_valid`` into the back clock gate's enable
(+9.0 ps, with 86 ps of setup in the ``ICGx8DC`` cell that the repair
chose).

Global routes foretold the hold cells of these paths about 20 ps faster than
extraction found them. A setup repair on the extracted wires of probe2,
before any rerouting, raised the worst slack from +12.3 to +19.2 ps with 42
cells resized, and after the ECO's incremental route the build keeps
+13.7 ps with 7.4 ps of hold at FF.

4 Outcome
=========

The grade takes the margins of probe2 (30 ps of setup and 8 ps of hold
after the tree and the global route) and a routed ECO that repairs setup on
extracted wires, to 20 ps, before hold (``flow/grade1200/eco.tcl``). No
stage boundary needs to move. The keypoint inputs stay the class to watch,
and ``kp_valid`` reaches both loader gate enables, which the next runs
judge with the spares, decap and tree of the grade's own build.
