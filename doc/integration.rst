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
low for at least 10 ns, and the two may be asserted alone or together and in
any order (Mantella-FMU Interface Specification, Section 9). In scan shift
both are held high.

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
balances the four roots. The insertion of ``clk`` and ``hclk`` measured on
the routed macro of run r07 over every register and SRAM clock pin is given
in the following table. The Liberty models carry the same insertion in their
arcs.

=======  ========================  ====================
Corner   ``clk`` insertion (ps)    ``hclk`` insertion (ps)
=======  ========================  ====================
SS       228.9 to 277.8            64.3 to 65.5
TT       171.3 to 208.5            47.2 to 48.3
FF       138.2 to 168.7            37.8 to 39.0
=======  ========================  ====================

The models are written from the functional mode with no port delays and no
driving cell, so each arc is the macro's own, and the top adds its
neighbours' delays. Their check arcs carry the macro's derates, and a top
that reads them should derate only their delay arcs by 5%. A top clock taken
as ideal would remove each model's own insertion from the paths, so the top
must propagate its clock to the models' clock pins. Timed so in a
two-instance top, the chain paths between neighbours had a setup slack of
351 ps at SS and a hold slack of 144 ps at SS and 68 ps at FF in run r07.
Every port path of the models lies within 0.5 ps of the routed macro's own
timing at each corner. The macro plans at most 300 ps of insertion and 60 ps of skew at SS (Mantella-FMU
Design Specification, Section 9). The chain paths between neighbours depend
on both figures, because the two instances share only the top's tree.

The top must meet the port budgets of the Mantella-FMU Design Specification,
Section 7.1. Each instance has 16 scan chains, with ``scan_in[15:0]`` and
``scan_out[15:0]`` on the north edge, shifted at 100 MHz.

6 Power
=======

The macro's IR analysis assumes the chip's bumps on a 40 um square array
centred on each instance, with VDD and VSS bumps in a checkerboard, and a
16 um pad at each bump that joins the nearest M9 strap of its net. The top
must place its bumps over every instance at these positions or at a finer
pitch. The specification's IR-drop limit of 3% per rail then runs from bump
to cell within the macro (Mantella-FMU Design Specification, Section 10), and
the bumps and the package come on top of it.

The macro's power and IR figures assume 2.0 mW for each of the four
``fakeram7_256x256`` macros and 0.6 mW for each of the four smaller ones,
10.4 mW per instance and 41.6 mW for the four, because the abstract SRAM
models carry no power data.

7 Hand-off views
================

The views handed to chip integration are given in the following table.
Figures that rest on the abstract SRAM models are marked as estimates in the
views and their reports.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - View
     - Content
     - Estimate
   * - LEF
     - outline, pins, obstructions and M9 power pins
     -
   * - GDS
     - merged layout of the routed macro
     - the SRAM macros appear only as their abstract footprints, because the
       kit ships no layout for them
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
     -
   * - Liberty, SS, TT and FF
     - timing models extracted from the routed macro, with the insertion of
       each clock stated
     - paths that start or end at an SRAM use the model's typical timing at
       every corner
   * - SPEF
     - parasitics of the routed macro
     - no parasitics inside the SRAM macros
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
     -
   * - Pin order
     - order and positions of the pins
     -
   * - SRAM power
     - the assumption of Section 6
     - assumed, not measured

Every port path in the Liberty models lies within 10 ps of the routed
macro's own timing analysis at each corner.
