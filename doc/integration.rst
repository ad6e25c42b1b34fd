.. ============================================================================
.. integration.rst
.. Integration notes for the four-instance array
.. ============================================================================

================================
Mantella-FMU Integration Notes
================================

1 The array
===========

The chip carries four instances of ``mantella_fmu``, one per camera, in one
row abutted west to east. The host's chain sender drives the landmark chain
into the west-most instance, and each instance forwards the beats that are
not its own to its east neighbour. Each instance has its own keypoint
detector stream and result stream on its south edge and its own AHB-Lite
slave select on its north edge. Software writes each instance's number into
``CTRL.INSTANCE`` before it sets ``CTRL.ENABLE`` (Mantella-FMU Interface
Specification, Section 6).

The chain connections at the ends of the row and between neighbours are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pins
     - Connection
   * - ``chain_w_*`` of the west-most instance
     - host's chain sender, which also receives ``chain_w_credit``
   * - ``chain_e_*`` of an instance and ``chain_w_*`` of its east neighbour
     - joined by abutment, with no wiring at the top
   * - ``chain_e_data``, ``chain_e_valid``, ``chain_e_last`` and
       ``chain_e_dest`` of the east-most instance
     - left unconnected
   * - ``chain_e_credit`` of the east-most instance
     - tied high

2 Landmark chain
================

The chain carries one beat a cycle and is shared by the four instances. The
host and the top must keep these rules:

* The host's chain sender and all four instances take the same core reset.
* The top ties ``chain_e_credit`` of the east-most instance high, so the last
  instance always holds credit.
* The host sends an instance's landmarks only after that instance's
  ``STATUS.LOAD_DONE`` bit is set, and interleaves the four destinations.
* The host sends nothing to an instance whose enable bit is clear. Such an
  instance forwards the beats, and beyond the east-most instance they are
  lost.
* The sender keeps the credit rules of the Mantella-FMU Interface
  Specification, Section 2.2, and finishes every frame it has started
  (Section 8 of that document).

A landmark takes five beats. With all four instances fed, each therefore
gets at most one landmark every 20 cycles. An instance keeps its distance
array busy only when its landmarks average ten or more candidates at
L = 32, or five at L = 16. Below that the chain sets the rate.

An own beat waits at the head of the instance's forward buffer while all
three landmark slots are full. An instance holding three landmarks therefore
holds back the beats behind that beat, including those for instances further
east, and through the credits it stops the chain to its west, until one of
its landmarks finishes. The host's interleaving keeps these stops short.

3 Resets
========

The core reset ``rst_n`` is one net for the four instances, the host's chain
sender and the four keypoint detector streams. It should be released synchronously with
``clk``, from one reset synchronizer at the top, so that all of them leave
reset in the same cycle. A release that resolves one cycle apart can drop one
of the ten credits that a receiver returns after reset. This lowers the
sender's credit to nine and loses no beat.

``hresetn`` may be shared or given to each instance. Each reset must be held
low for at least 10 ns, which suffices with a core clock of 500 MHz or
faster, and the two may be asserted alone or together and in any order
(Mantella-FMU Interface Specification, Section 9). In scan shift both are
held high.

4 Pins and abutment
===================

The pin order and pin positions are those of the macro's LEF and of the pin
order file written with the hand-off views. The chain pins sit at mid-height
on the west and east edges on M4 and M6. Each has its twin on the opposite
edge at the same offset, on the same layer and with the same width, so
abutted instances join their chains pin to pin. The keypoint and result pins
are on the south edge. The AHB-Lite, clock, reset and test pins are on the
north edge. ``VDD`` and ``VSS`` are on M9.

A script of the project's own abuts two copies of the macro's LEF and must
report zero mismatched chain pins. The chain paths between two abutted
instances are timed with the Liberty models, for setup at SS and for hold at
SS and FF.

5 Clocks and timing
===================

Each instance takes ``clk`` at the centre of its north edge, and the top
balances the four roots. The insertion of ``clk`` and ``hclk`` over every
register and SRAM clock pin, measured on the routed macro of runs r09 and r10, is
given in the following table. The spread is the difference between the
latest and the earliest pin. The Liberty models carry the same insertion in
their arcs. In shift mode both clocks run at 100 MHz on the same trees.

=======  ========================  ===========  =========================  ===========
Corner   ``clk`` insertion (ps)    Spread (ps)  ``hclk`` insertion (ps)    Spread (ps)
=======  ========================  ===========  =========================  ===========
SS       219.3 to 260.7            41.4         64.6 to 65.6               1.0
TT       165.1 to 197.0            31.9         47.4 to 48.3               1.0
FF       134.0 to 161.0            27.0         37.8 to 38.9               1.1
=======  ========================  ===========  =========================  ===========

The macro plans at most 300 ps of insertion and 60 ps of skew at SS
(Mantella-FMU Design Specification, Section 9). The chain paths between
neighbours depend on both figures, because the two instances share only the
top's tree.

The models are written with no port delays and no driving cell, so each arc
is the macro's own, and the top adds its neighbours' delays. Their check arcs
carry the macro's derates, and a top that reads them should derate only their
delay arcs by 5%. A top clock taken as ideal would remove each model's own
insertion from the paths, so the top must propagate its clock to the models'
clock pins. Timed so in a two-instance top, the chain paths between
neighbours had a setup slack of 350 ps at SS and a hold slack of 134 ps at SS
and 64 ps at FF in runs r09 and r10. In the same runs every port path of the
functional and the shift-mode models lay within 0.72 ps of the routed
macro's own timing at each corner, over 672 ports in the functional mode and
670 in shift mode. The other ports carry no path: the test controls and, in
shift mode, the resets are held by case analysis, 17 inputs are read by no
cell and 23 result bits are constant.

The top must meet the port budgets of the Mantella-FMU Design Specification,
Section 7.1. Each instance has 16 scan chains, with ``scan_in[15:0]`` and
``scan_out[15:0]`` on the north edge, shifted at 100 MHz.

6 Power
=======

The macro's IR analysis assumes the chip's bumps over each instance at the
positions given in the Mantella-FMU Design Specification, Section 10, and the
top must place its bumps there or at a finer pitch. That section also states
the macro's share of the chip's IR-drop budget. The drop in the top's own
grid, the bumps and the package adds to that share and must fit in the rest
of the chip's budget.

The SRAM power that the macro's power and IR figures assume is listed by
instance in the SRAM power table of the hand-off views. It comes to 10.4 mW
an instance and 41.6 mW for the four. It is an estimate, because the abstract
SRAM models carry no power data.

7 Hand-off views
================

``make handoff`` writes the views of the following table to
``build/flow/handoff`` from the routed layout after the ECO. A note that
begins with "Estimate" marks a view, or a part of one, that rests on the
abstract or typical-only SRAM models. The SRAM macros have a typical Liberty
view only, which the constraints derate by 10% early and late at every
corner.

.. list-table::
   :header-rows: 1
   :widths: 27 8 8 31 26

   * - File
     - Mode
     - Corner
     - Content and use
     - Notes
   * - ``mantella_fmu.lef``
     -
     -
     - Outline, signal pins, obstructions and M9 power pins, for the top's
       floorplan and routing and the abutment check
     -
   * - ``mantella_fmu.gds``
     -
     -
     - Merged layout of the routed macro, for the chip's GDS merge
     - The eight SRAM cells are empty placeholders for the memory's own
       layout, because the kit ships none. The chip's GDS merge must replace
       them, and the chip's DRC and LVS then check the memory itself
   * - ``mantella_fmu.v``
     -
     -
     - Routed netlist after the ECO, with the scan chains stitched, for
       flat timing, simulation and LVS at the top
     - The SRAMs are instances of the kit's macros
   * - ``mantella_fmu.spef``
     -
     - all
     - Parasitics of the routed macro, for flat timing at the top. The kit
       has one set of extraction rules, so one file serves every corner.
     - The nets end at the SRAM pins
   * - ``mantella_fmu_func.sdc``
     - func
     - all
     - Constraints under which the macro was timed, with propagated clocks
       and the port budgets
     -
   * - ``mantella_fmu_shift.sdc``
     - shift
     - all
     - Constraints of scan shift at 100 MHz
     -
   * - ``mantella_fmu_ss.lib``
     - func
     - SS
     - Timing model for setup at the top, with the insertion of Section 5
     - Estimate for every path that starts or ends at an SRAM
   * - ``mantella_fmu_tt.lib``
     - func
     - TT
     - Timing model at the typical corner, with the insertion of Section 5
     - Estimate for every path that starts or ends at an SRAM
   * - ``mantella_fmu_ff.lib``
     - func
     - FF
     - Timing model for hold at the top, with the insertion of Section 5
     - Estimate for every path that starts or ends at an SRAM
   * - ``mantella_fmu_shift_ss.lib``
     - shift
     - SS
     - Timing model of scan shift, for the top's scan timing
     - Estimate for every path that starts or ends at an SRAM
   * - ``mantella_fmu_shift_tt.lib``
     - shift
     - TT
     - Timing model of scan shift at the typical corner
     - Estimate for every path that starts or ends at an SRAM
   * - ``mantella_fmu_shift_ff.lib``
     - shift
     - FF
     - Timing model of scan shift, for the top's scan hold
     - Estimate for every path that starts or ends at an SRAM
   * - ``mantella_fmu_pins.csv``
     -
     -
     - Pin order, with the direction, edge, layer, centre and width of every
       signal pin, edges in the order north, east, south, west
     -
   * - ``mantella_fmu_sram_power.csv``
     -
     -
     - Power assumed for each SRAM macro in the power and IR analysis
     - Estimate: assumed, not measured

The specification requires every port path in the Liberty models to lie
within 10 ps of the routed macro's own timing analysis at each corner. All
six models were built and checked in runs r09 and r10 (Section 5). The shift-mode
models differ from the functional ones in the resets, which have no arcs in
shift mode. Neither mode gives ``scan_en`` or ``test_mode`` an arc, because
both modes hold them constant.

8 Release 1.1
=============

Release 1.1 adds the distance ceiling register ``DIST_MAX`` to the register
map (Mantella-FMU Interface Specification, Section 6.1), and at its reset
value the macro behaves as release 1.0. The change is an ECO on the routed
release 1.0, so the ports, pins, pin order, outline and LEF abstract are
unchanged and the top keeps its floorplan and wiring. The write data bits
``hwdata[21:16]``, which release 1.0 leaves unread, are read in release 1.1,
so the Liberty models gain timing arcs on them and the inputs read by no
cell fall from 17 to 11. The hand-off views of Section 7 are rebuilt from the
ECO database of release 1.1.

9 Release 1.2
=============

Release 1.2 has the function, ports, pins, pin order, outline and register
map of release 1.1. It changes only the base layers: spare cells for later
metal-only fixes, decap in the free sites where the block draws its current,
and a leaf buffer for the 1.1 flip-flops (Mantella-FMU Design Specification,
Section 15). The LEF and the Liberty models of both modes at SS, TT and FF
that the chip integrates against are committed under ``views/1.2``, and
make rebuilds them from the routed 1.2 database (``make base2-views``).

The spare cells stand in 31 clusters, one for each cell of a 10 by 5 grid
over the core that holds logic, at the centre of that logic, with two more
flip-flops for ``hclk`` in the north window. Their types and places are
listed in ``build/base2/flow/eco/spares.txt`` after the build. The types
of each cluster are given in the following table.

=============================  =====  ======================================
Cells (``_ASAP7_75t_L``)       Each   Connection
=============================  =====  ======================================
INVx1, INVx4, BUFx2, BUFx4     1      inputs tied low, output open
NAND2x1, NOR2x1                1      inputs tied low, output open
AOI21x1, OAI21x1, OAI22x1      1      inputs tied low, output open
XOR2x1, XNOR2x1, AO22x1        1      inputs tied low, output open
SDFHx1                         2      clock from a leaf, in a scan chain,
                                      D tied low, QN to the next scan input
ICGx2                          1      clock and enables tied low
TIELOx1                        3      at most 13 spare inputs each
=============================  =====  ======================================

Every cell is named ``spare_C_R_TYPE_N`` after its grid column and row (for
example ``spare_5_2_nand2x1_0``), or ``spare_hclk_`` for the ``hclk``
flip-flops, so a metal fix and a frozen-layout comparison find them by the
prefix ``spare_``. Every logic gate and register of the core lies within
35 um of a spare of each type and within 70 um of a spare flip-flop,
centre to centre. A fix that takes a gate cuts its inputs from the tie net
and routes them to the logic, within the same metal. A fix that takes a
spare flip-flop keeps full scan, because the flip-flop is already clocked
and in a chain, and its D input is cut from the tie. A fix that takes the
clock gate routes a clock to it from the nearest leaf net. The spare
flip-flops lengthen the chains, which hold 555 to 601 flip-flops on ``clk``
and 89 on ``hclk`` (Mantella-FMU Design Specification, Section 11), so a
chip test program must take the chain lengths of release 1.2.

10 Release 1.3
==============

Release 1.3 adds ``RATIO.REJECT_SINGLE`` (bit 8 of offset 0x010, reset 0),
which makes a landmark with exactly one candidate fail the ratio test
(Mantella-FMU Interface Specification, Sections 5.2 and 6.1). At the reset
value the result stream is that of release 1.2. Software that wrote ones
into the upper bits of ``RATIO`` must now write bit 8 as it means it, since
the bit was ignored before.

The change is metal-only on release 1.2. Ports, pins, pin order, outline,
every cell and its place, decap and filler are those of 1.2, and only the
wires and vias of 27 nets on M1 to M7 change. The LEF and the Liberty
models of both modes at SS, TT and FF are committed under ``views/1.3``,
and make rebuilds them from the routed 1.3 database (``make metal3-views``).
The 1.3 LEF holds the same lines as that of 1.2, with the supply pins
written first.

The change uses ten spares of two clusters, as the following table gives.
The other 551 spares stay free.

=========================  ==============================================
Spare                      Function in release 1.3
=========================  ==============================================
``spare_6_4_sdfhx1_1``     register ``u_ctrl.reject_single``
``spare_6_4_nand2x1_0``    written bit 8 with the core reset, inverted
``spare_6_4_oai22x1_0``    next state of ``reject_single``
``spare_6_4_invx4_0``      ``reject_single`` to the read data and the copy
``spare_6_4_ao22x1_0``     bit 8 of the ``RATIO`` read data
``spare_8_3_sdfhx1_0``     register ``u_ctrl.cfg_reject_single``
``spare_8_3_nand2x1_0``    copied bit with the core reset, inverted
``spare_8_3_oai22x1_0``    next state of ``cfg_reject_single``
``spare_8_3_oai21x1_0``    single-candidate reject of the ratio test
``spare_8_3_invx1_0``      valid input of the ``result_pass`` next state
=========================  ==============================================

The two flip-flops keep their leaves and their places in their chains,
so the chain lengths of release 1.2 hold. They capture function now in
place of a tied 0, so the test patterns of 1.2 do not hold for 1.3 and must
be generated again from the 1.3 netlist.

11 Release 2.0
==============

Release 2.0 is the 1.2 GHz grade of release 1.3. Its function, register map
and behaviour at every port are those of 1.3, and it has the outline, pins,
pin layers, shapes, pin order and chain twins of the 1.3 LEF, so it takes
the place of a 1.3 instance in the same array with no change to the top's
floorplan or wiring. Inside the outline it is a new layout with its own
synthesis, spares, decap, tree and routing (Mantella-FMU Design
Specification, Section 17). The LEF and the Liberty models of both modes at
SS, TT and FF are committed under ``views/2.0``, and make rebuilds them from
the routed 2.0 database (``make grade1200-views``).

Each release is signed off at the core clock of the following table. The
``hclk`` period, the scan shift clock, the uncertainties and the port
budgets are the same for all.

=========  ===================  ========================================
Release    ``clk`` signed off   Configuration
=========  ===================  ========================================
1.0        0.9375 ns            ``signoff/mantella_fmu.toml``
1.1        0.9375 ns            ``signoff/mantella_fmu_eco1.toml``
1.2        0.9375 ns            ``signoff/mantella_fmu_base2.toml``
1.3        0.9375 ns            ``signoff/mantella_fmu_metal3.toml``
2.0        0.8333 ns            ``signoff/mantella_fmu_1200.toml``
=========  ===================  ========================================

An array of 2.0 instances needs the following from the top:

- A core clock between 500 MHz and 1.2 GHz, the range in which the reset
  and access rules of the Mantella-FMU Interface Specification, Sections 7
  and 9.3, hold. At 1.2 GHz it is one eighth of the LPDDR5X-9600 data rate,
  so the top may derive ``clk`` from the clock of its memory subsystem by
  division. The macro makes no assumption on the phase of ``clk`` against
  that memory, and its keypoint, result and chain ports stay synchronous to
  ``clk`` alone.
- The four roots balanced as in Section 5. The insertion of the 2.0 macro
  over every register and SRAM clock pin is 236.1 to 270.6 ps at SS,
  178.3 to 205.7 ps at TT and 145.0 to 168.4 ps at FF for ``clk``, and
  67.4 to 69.5 ps at SS for ``hclk`` (run r18). The models carry the same
  insertion in their arcs.
- The chain hops between abutted 2.0 instances at 0.8333 ns. Timed with the
  2.0 models in a two-instance top with a balanced, propagated clock, the
  chain paths keep 338.0 ps of setup at SS and 154.3 ps and 77.9 ps of hold
  at SS and FF (run r18). Inside the macro the chain's pin paths keep
  214.7 ps from the west pins and 155.7 ps to the east pins at SS, and the
  chain holds three registers each way, as in 1.3.
- The SRAM power of the hand-off table, which the 2.0 figures scale with the
  clock to 2.25 mW a descriptor bank and 0.675 mW for each other macro,
  11.7 mW an instance and 46.8 mW for the four. It is an estimate.

A 1.3 and a 2.0 instance may stand in one array only at the clock of 1.3,
since the chain paths between them are timed for neither pairing at
0.8333 ns. The keypoint loader of 2.0 opens its front clock gate in every
cycle in which its front entry is empty, so it draws a little more clock
power than 1.3 while idle. The test patterns of 1.3 do not hold for 2.0,
whose netlist is new, and must be generated from the 2.0 netlist.

12 Release 3.0
==============

12.1 Design
-----------

Release 3.0 is the compact derivative of release 2.0. It has the RTL of 2.0
unchanged, and so the function, register map and behaviour at every port of
2.0, with a core clock of 0.8333 ns. Its sign-off configuration is
``signoff/mantella_fmu_compact.toml``. Its outline is 249.48 x 124.74 um,
31,120 um2, which is 20% less than the 38,970.7 um2 of 2.0 (Mantella-FMU
Design Specification, Section 18). The LEF is new, so a 3.0 instance is not a
drop-in for a 2.0 array, and the top's floorplan, bumps and wiring must be
made for it.

Every pin keeps the name, direction, layer, width, side and place in the pin
order that it has in 2.0, and only its position along its edge changes. Each
chained pin matches its twin on the opposite edge in offset, layer and width,
so four 3.0 instances abut in a row west to east as four 2.0 instances do,
with the connections of Section 1. The LEF and the Liberty models of both
modes at SS, TT and FF stand under ``views/3.0``. They are written by
``make compact-release-views`` from the routed 3.0 database. Before it
copies them, the target compares the new LEF with that of 2.0 in everything
but the pin positions and the outline, and checks its chain twins.

12.2 Outline and pins
---------------------

The outline of 3.0 is compared with that of 2.0 in the following table.

=====================  ========================  ========================
Item                   Release 2.0               Release 3.0
=====================  ========================  ========================
Die (um)               279.18 x 139.59           249.48 x 124.74
Die area (um2)         38,970.7                  31,120
Core inset (um)        1.08 on every edge        1.08 on every edge
Core (um)              277.02 x 137.43           247.32 x 122.58
``VDD``, ``VSS``       M9, 16 straps each,       M9, 31 straps each,
                       1.6 um every 17.28 um     2.0 um every 8.0 um
=====================  ========================  ========================

The power straps of 3.0 run north to south from y 1.071 to 123.669 um, with
the ``VSS`` strap 1.0 um west of each ``VDD`` strap. The signal pins of 3.0
by edge are given in the following table, with the window from the first to
the last pin centre. Every pin is 0.120 um deep, 0.024 um wide on M4 and M5
and 0.032 um wide on M6 and M7.

=====  =====  ===================  ==========================  ====================  ====================
Edge   Pins   Signals              Layers (pins)               Window (um)           Window in 2.0 (um)
=====  =====  ===================  ==========================  ====================  ====================
West   133    ``chain_w_*``        M4 (70), M6 (63)            y 47.292 to 79.164    y 56.748 to 83.244
East   133    ``chain_e_*``        M4 (70), M6 (63)            y 47.292 to 79.164    y 56.748 to 83.244
South  325    keypoint, results    M5 (154), M7 (171)          x 57.900 to 137.868   x 112.044 to 159.276
North  125    AHB-Lite, clocks,    M5 (57), M7 (68)            x 107.984 to 137.676  x 129.104 to 147.660
              resets, test
=====  =====  ===================  ==========================  ====================  ====================

The pins of 3.0 stand on no fixed pitch. Each is placed on a free routing
track of its layer, at least one pin pitch after the previous pin of that
layer (0.384 um on the short edges, 0.288 um on the long edges), and tracks
near a power strap of the layer are skipped. The spacing between pins of one
layer, measured in the 3.0 LEF, is given in the following table. In 2.0 the
pins of a layer stand 0.384 um apart on M4 and M6, 0.288 um on M5 and
0.256 um on M7, apart from a few wider gaps.

=============  ======  =====================  ==================
Edges          Layer   Spacing (um)           Most common (um)
=============  ======  =====================  ==================
West, east     M4      0.384 to 1.152         0.432
West, east     M6      0.448 to 1.216         0.448
South          M5      0.288 to 2.016         0.384
South          M7      0.320 to 3.520         0.384
North          M5      0.288 to 2.208         0.384
North          M7      0.320 to 1.600         0.320
=============  ======  =====================  ==================

The chain window runs from ``chain_w_data[0]`` and ``chain_e_data[0]`` at
y 47.292 um to ``chain_w_data[127]`` and ``chain_e_data[127]`` at
y 79.164 um, both on M4, measured from the instance's own south edge. Each
west pin and its east twin share the same offset, so the twin check of
Section 4 reports all 133 pairs matched on the 3.0 LEF.

12.3 Bump map
-------------

The IR analysis of 3.0 assumes 6 columns by 3 rows of bumps at a 40 um
pitch, with 16 um pads, over each instance. The columns stand at
x = 24.74 + 40 i um (i = 0 to 5) and the rows at y = 22.37 + 40 j um
(j = 0 to 2), from the instance's south-west corner. ``VDD`` takes the
south-west site and the nets alternate along rows and columns, so each rail
has 9 bumps. The pad centres are given in the following table.

==============  =======  =======  ========  ========  ========  ========
Row y (um)      24.74    64.74    104.74    144.74    184.74    224.74
==============  =======  =======  ========  ========  ========  ========
102.37          VDD      VSS      VDD       VSS       VDD       VSS
62.37           VSS      VDD      VSS       VDD       VSS       VDD
22.37           VDD      VSS      VDD       VSS       VDD       VSS
==============  =======  =======  ========  ========  ========  ========

Every pad lies inside the outline, 16.74 um inside the short edges and
14.37 um inside the long edges. Between the nearest bumps of two abutted
instances there are 49.48 um, and with six columns the checkerboard runs on
across the abutment. The feed points of the sign-off's IR analysis
(``signoff/mantella_fmu_compact.bumps.toml``) are written from this map by
``flow/compact/bumps.py``. The top must place its bumps at this map over
each instance. The 7 x 4 map of 2.0 spans 256 x 136 um from pad edge to pad
edge, so over a 3.0 instance its pads would cross the outline and meet those
of the neighbour. Each bump of 3.0 carries about 9.4 mA, against 6.0 mA in
2.0, because the same current flows through 9 bumps a rail in place of 14
(Mantella-FMU Design Specification, Section 18.6, estimated from the power
of run r18).

12.4 Array of 3.0 instances
---------------------------

An array of 3.0 instances needs the following from the top:

- The connections of Section 1 and the chain rules of Section 2. The host's
  chain sender and all four instances take the same core reset, the top ties
  ``chain_e_credit`` of the east-most instance high, and the host sends an
  instance's landmarks only after its load-done bit, interleaves the four
  destinations and keeps the credit rules.
- The resets of Section 3, each held low for at least 10 ns, with ``rst_n``
  released from one synchronizer at the top.
- A core clock between 500 MHz and 1.2 GHz, as for 2.0. The ``hclk``
  period, scan shift at 100 MHz, the uncertainties and the port budgets of
  the Mantella-FMU Design Specification, Section 7.1 (chain 330 ps, keypoint
  inputs 515 ps, result outputs 420 ps, AHB-Lite 1.25 ns) are those of 2.0.
- The four roots balanced as in Section 5. The macro is held to an insertion
  of at most 350 ps and a skew of at most 80 ps at SS. The release build
  of 3.0 reads 224.2 to 259.9 ps and 35.7 ps at SS over every register and
  SRAM clock pin (run r21). The 3.0 models carry the insertion of the released macro
  in their arcs, so the top must propagate its clock to their clock pins.
- The chain hops between abutted 3.0 instances. The chain keeps three
  registers each way and crosses an instance in two hops of about 125 um.
  The paths between two abutted 3.0 instances are timed with the 3.0 models
  at 0.8333 ns in a two-instance top, for setup at SS and hold at SS and FF
  (Mantella-FMU Design Specification, Section 18.10), with +448.95 ps of
  setup and +158.92 and +70.78 ps of hold (run r21).
- The SRAM power of 2.0, 2.25 mW a descriptor bank and 0.675 mW for each
  other macro, 11.7 mW an instance and 46.8 mW for the four. It is an
  estimate.
- The bumps at the map of Section 12.3 over every instance.
- A chip supply budget that holds 3% of static drop per rail from bump to
  cell inside each instance, at that map, and the drop of the top's grid,
  bumps and package on top of it. The top counts the macro at the whole 3%.
  The block's own drop at the map is 1.55% on VSS and 1.19% on VDD in the
  sign-off of 3.0 (run r21), an estimate on the assumed SRAM power.

The test patterns of 2.0 do not hold for 3.0, whose netlist, spares and scan
chains are its own, and must be generated from the 3.0 netlist.

12.5 Mixing 3.0 and 2.0 instances
---------------------------------

A 3.0 and a 2.0 instance cannot be abutted in one array. The two are of
different heights (124.74 and 139.59 um), and their chain windows stand at
different heights above their own south edges, as the following table gives
from the two LEFs.

==================================  ==================  ==================
Chain pins                          Release 2.0         Release 3.0
==================================  ==================  ==================
Window (um)                         y 56.748 to 83.244  y 47.292 to 79.164
Span (um)                           26.496              31.872
Spacing of neighbouring pins (um)   0.164, 0.220,       0.204 to 0.884
                                    0.384
==================================  ==================  ==================

The 133 chained pins follow one another in the same order in both LEFs, but
the spacing between neighbouring pins agrees in only 28 of the 132 places.
With the south edges aligned, a 2.0 pin stands 4.080 to 9.456 um above its
3.0 twin, in 105 different amounts, so no vertical shift of one instance
against the other joins every chained pin to its twin. The best shift
(6.528 um) joins 4 of the 133, and the south edges, the centres or the north
edges aligned join none.

A row that mixes the releases would need a routed channel between the 3.0
and the 2.0 instance for all 133 chain nets. The wire in that channel adds
to the chain's port budget of 330 ps on both sides, and neither release's
chain timing covers it, since each release is timed only against an abutted
instance of its own. The bump maps differ too. A 2.0 instance takes its own
7 x 4 map over its own outline (columns at x = 19.59 + 40 i um, rows at
y = 9.795 + 40 j um, ``VSS`` at the south-west site), and a 3.0 instance
the map of Section 12.3.

13 Release 3.1
==============

13.1 Design
-----------

Release 3.1 is the low-power release of 3.0, with register clock gates in
its RTL and a new placement, clock tree, spare plan, decap and routing
inside the outline of 3.0 (Mantella-FMU Design Specification, Section 19).
Its sign-off configuration is ``signoff/mantella_fmu_low_power.toml``. It is
a drop-in for a 3.0 array: the top's floorplan, bumps, wiring and array of
Section 12 stay as they are when 3.1 instances replace 3.0 instances.

The LEF of 3.1 under ``views/3.1`` is that of 3.0 in every pin's name,
direction, layer, width, depth, side and place and in the pin order, with
the same outline, supply pins and 133 chain twins. ``make
lowpower-release-views`` compares it with the LEF of 3.0 with the pin
places fixed before it copies the views. The bump map and feed points of
Section 12.3 hold unchanged, and those written from the routed 3.1 layout
equal those of 3.0. Every port behaves cycle for cycle as in 3.0 and 2.0.

13.2 Timing models
------------------

The Liberty models of both modes at SS, TT and FF have the pins, timing
arcs and tables of the 3.0 models, 1,366 timing groups and 3,636 tables in
each, with values of their own. The clock insertion at SS is 241.1 to
282.8 ps against 224.2 to 259.9 ps in 3.0, and the port arcs, which count
from the clock pin, take their values from the new tree. The top's timing
and its chain hops must be run again on the 3.1 models. The chain paths between
two abutted 3.1 models are given in the following table (run r24), with
those of 3.0.

==============================  ==============  ==============
Chain paths                     Release 3.0     Release 3.1
==============================  ==============  ==============
Setup at SS                     +448.95 ps      +436.86 ps
Hold at SS                      +158.92 ps      +131.95 ps
Hold at FF                      +70.78 ps       +53.73 ps
==============================  ==============  ==============

13.3 Power
----------

The power of one instance at TT over the workload run, from the sign-off
power reports of runs r21 and r24, is given in the following table. The
SRAM rows rest on the abstract SRAM views and on the SRAM power that the
requirements assume, and are estimates. The views charge every clock edge
of every macro alike, which a compiler memory, which stops its internal
clock when its ``ce`` is low, would not.

==========================================  ==============  ==============
Power at TT, workload                       Release 3.0     Release 3.1
==========================================  ==============  ==============
Standard cells                              20.98 mW        12.91 mW
SRAM views (estimate)                       27.23 mW        27.25 mW
Assumed SRAM power (estimate)               11.70 mW        11.70 mW
One instance                                59.91 mW        51.85 mW
Four instances                              239.6 mW        207.4 mW
==========================================  ==============  ==============

Each rail of a 3.1 instance carries about 74 mA at 0.7 V, 8.2 mA a bump,
against about 85.6 mA and 9.5 mA in 3.0.
