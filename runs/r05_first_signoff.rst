.. ============================================================================
.. r05_first_signoff.rst
.. First whole sign-off run on the routed macro
.. ============================================================================

=====================
r05 First Sign-off
=====================

1 Run
=====

The routed database of r04, rebuilt in the main build folder from commit
``8ec652f`` with ``make eco gds``, was judged by the whole sign-off run,
``signoff run signoff/mantella_fmu.toml``, in both modes and at SS, TT and
FF. The run took about 12 minutes on 12 cores. Its verdict was:

.. code-block:: text

   SIGNOFF FAIL mantella_fmu (not signed off): 23 passed; failed: structure,
   crossings, drc, slack, electrical, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

The checks that passed include bench, gatesim, coverage, mutants, equiv,
rtl, size, placement, macros, grid, routing, power, ir, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions and goals.

2 Failing checks
================

The failing lines of the report were these:

.. code-block:: text

   fail constant_output: 23 constant outputs not listed under [[allow]]
   fail unread_input: 17 unread inputs not listed under [[allow]]
   fail reset/rst_n: hresetn to u_bridge.address_valid: stage 1 of 2 (u_bridge.address_valid)
        must feed one flip-flop of its own clock and nothing else
   fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm' at (87.50, 42.20)
   fail hold/func/FF: -0.00105 ns, u_loader.front_beat[98]$_DFF_P_/QN to u_desc_bank1.u_macro/wd_in[98]
   fail recovery/shift/SS: -2.3347 ns, rst_n to u_core_reset_fabric.stages[1]$_DFF_PN0_/RESETN
   fail slew/func/SS: 30 pins over; worst u_chain.g_store[0].u_gate.u_cell/SE 0.5471 ns (at most 0.32)
   error run: runs/signoff.csv has no row for mantella_fmu

3 Diagnosis and fixes
=====================

The constant outputs are the reserved fields of the result record, and the
unread inputs are ``htrans[0]`` and ``hwdata[31:16]``, since no register is
wider than 16 bits. Both are now listed under ``[[allow]]`` with their
reasons. The address-phase capture flag of the bus slave is cleared by the
raw ``hresetn``, which is the fix of design review row 21. Its other input is
idle while the reset changes, because the master leaves its own reset later,
so it is listed as a crossing of scheme ``other`` with that reason, and the
check prints it as not verified. A rerun of structure and crossings passed
both. The record error goes with ``--record``. The rerun of the whole
command with these entries and the pending rows below, with ``--record``,
ended as follows:

.. code-block:: text

   SIGNOFF OPEN mantella_fmu (not signed off): 25 passed; open: drc, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other three stay open in ``signoff/pending``:

* M4.S.2: the markers sit in columns at x = 80, 88 and 196 um, which are the
  pin edges of ``u_desc_bank1``, ``u_kp_pos`` and ``u_desc_bank2``, so the
  router's access to the SRAM pins on M4 is the likely cause. It was not
  traced further in this run.
* Hold at FF misses by 1.05 ps into a bank's write data. The flow's own
  report had +1.7 ps there, so its hold margin is too thin for the sign-off
  extraction.
* In scan shift mode ``rst_n`` carries the 3 ns input delay of 30% of the
  shift period on ``clk``, and the 937.5 ps bound on the clock crossing then
  counts from the port into the ``hclk`` reset synchronizer. The shift
  constraints need another form for the reset, or the synchronizer needs the
  port bound alone.
* The SE pins of 30 clock gates hang on the test enable without a buffer
  tree after the clock tree, and reach 547 ps of slew at SS against 320 ps.

4 Figures
=========

The main figures of the run are given in the following table.

================================  ==============================
Figure                            Value
================================  ==============================
setup slack, func SS              +38.8 ps
hold slack, func SS / FF          +13.9 ps / -1.05 ps
clock latency, mean (registers)   240.8 ps
clock skew (registers)            18.9 ps
placed cells                      40,074
cell area                         6,327 um2
utilization                       53.9%
power (workload)                  51.1 mW
static IR drop                    1.18% (8.3 mV)
router violations                 0
================================  ==============================

The IR drop was fed over the grid's 16 M9 pin shapes with ideal supplies,
not at the bump positions of the chip, so it is optimistic. The SRAM timing
and power rest on abstract models with a typical view only, so every figure
at their pins is an estimate.

5 Not checked
=============

The DRC deck ran on 79 of the die's 392 windows. The Liberty models, the
chain timing between two abutted instances and the SLVT, insertion and skew
figures of the routed macro by the project's own scripts are not part of
this run; the flow's own clock report of r04 gives 228 to 282 ps of
insertion and 53 ps of spread over the register and SRAM clock pins.
