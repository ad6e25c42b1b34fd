.. ============================================================================
.. r07_frozen_outline.rst
.. Fixed outline, freed test controls and the second sign-off run
.. ============================================================================

=============================
r07 Frozen Outline
=============================

1 Run
=====

The RTL was frozen at commit ``9df11d3`` and the outline was fixed from the
routed cell area of r05 (Mantella-FMU Design Specification, Sections 8.1 and
13). The layout was rebuilt from the floorplan with ``make eco`` from commit
``bbc288d``, and judged by the whole sign-off run
``signoff run signoff/mantella_fmu.toml --record`` in both modes at SS, TT
and FF. The layout stages took about 2 minutes on 8 threads and the sign-off
run 11 minutes on 11. The verdict was:

.. code-block:: text

   SIGNOFF OPEN mantella_fmu (not signed off): 27 passed; open: drc; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: images/r07_final.png

2 Changes from r05
==================

Each change answers one failing item of r05.

* Outline. The die is 279.18 by 139.59 um and the core 277.02 by 137.43 um,
  from 20,148 um2 of cells, taps and macros at 53%. The macros keep their
  plan and move with the core.
* Test-enable slew. The layout stages read a constraint file that frees
  ``scan_en`` and ``test_mode``. Under the functional case analysis the
  test-enable net was constant, so repair left its 30 clock-gate loads
  unbuffered. Freed, the net gets its buffer tree, and the shift paths get
  hold repair as well.
* Reset recovery in shift mode. ``rst_n`` and ``hresetn`` are held high by
  case analysis in shift mode, as Section 11 of the specification requires.
  The path from the ``clk``-timed reset port into the ``hclk`` reset
  synchronizer is then no longer timed against the crossing bound.
* Hold at FF. Hold buffers are now RVT, as the plan gives, and the ECO pads
  every end below 5 ps instead of 0 ps, because the flow's extraction read
  FF hold about 2 ps better than sign-off in r05. The ECO then repairs slew
  on the nets it touched. The ECO's first form padded 1,115 ends because the
  router's hold repair also pads ends that meet the margin; with the option
  that limits it to missed ends (``tools/tools.mk``) it inserted 11 buffers
  and resized 4 cells for 13 ends.
* IR drop is fed at the assumed bumps, a 40 um checkerboard with 14 bumps a
  rail, instead of at all M9 pins (Section 10).

An intermediate sign-off run on the layout with the 1,115-buffer ECO had
setup +39.4 ps and hold +6.9 ps, with one hold buffer at 325.8 ps of slew
against 320 ps, which led to the slew repair in the ECO.

3 Before and after
==================

The following table compares the sign-off figures of r05 and r07.

==============================  ==============  ==============
Figure                          r05             r07
==============================  ==============  ==============
setup slack, func SS            +38.8 ps        +36.9 ps
setup slack, shift SS           -2,335 ps       +320.2 ps
hold slack, SS / FF             +13.9 / -1.05   +21.6 / +2.46
slew over the limit             30 pins         0
M4.S.2 markers (sampled)        116             128
die area                        38,221 um2      38,971 um2
utilization                     53.9%           53.0%
placed cells                    40,074          40,441
cell area                       6,327 um2       6,370 um2
RVT cells (hold buffers)        0               6,789 (16.8%)
SLVT cells                      4.5%            5.4%
clock latency, mean at SS       240.8 ps        238.7 ps
clock skew (registers)          18.9 ps         24.1 ps
power (workload)                51.1 mW         51.1 mW
static IR drop                  1.18%, M9 pins  2.36%, bumps
router violations               0               0
==============================  ==============  ==============

The project's own clock report over every register and SRAM clock pin at SS
gives an insertion of 228.9 to 277.8 ps and a spread of 49.0 ps, against the
specification's 350 and 80 ps. Global routing ended with an overflow of one
track on one gcell edge, which detailed routing resolved with no violation.

4 Open item
===========

The one open check is drc, with 128 M4.S.2 markers in the sampled windows:

.. code-block:: text

   fail rule/M4.S.2: 128 of 'Min. horizontal spacing between M4 : 40nm' at
        (241.31, 98.84) in mantella_fmu, (241.34, 98.84) in mantella_fmu,
        (241.31, 97.69) in mantella_fmu and 125 more; stock blocks have none

Each marker is a pair of facing edges 24 nm apart at an SRAM's pin edge. The
kit's SRAM LEFs draw each signal pin from x = 0 to 0.024 um and the macro's
own M4 supply rails from x = 0.048 um, and where a pin lies at the height of
a rail the two shapes of the abstract are 24 nm apart. The abstracts hold 131
such gaps in each ``fakeram7_256x256``, 35 in each ``fakeram_256x64`` and 21
in ``fakeram7_256x34``. The script ``flow/check_abstract_markers.py`` (removed after r08) maps
these gaps onto the placed macros and found all 128 markers on them and none
elsewhere, so no wire of the design is part of a marker. The check judges two
shapes of the same black box against each other, so the item stays open
with a reason starting with ``tool:``. The script was seen to fail on a
marker list with one marker moved into the core.

5 Rebuild from a clean checkout
===============================

``make signoff`` on a clean checkout of commit ``4966037`` rebuilt the
layout to GDS and gave the same figures as the run above, with ``record``
passing on all 20 figures. Its steps ended as follows, and the sign-off step
fails because only SIGNOFF PASS passes it:

.. code-block:: text

   pass  flow, handoff, floorplan, routed, bumps, clocks, slvt, xcheck,
         scan_shift, twins, models, chain
   SIGNOFF OPEN mantella_fmu (not signed off): 27 passed; open: drc
   signoff steps: 12 passed, 1 failed

6 Not checked
=============

The DRC deck ran on a sample of the die's windows, as it does on every run.
The Liberty models and the chain timing between two abutted instances are not
part of the sign-off run. They were built on the same database afterwards
with ``make liberty model-check chain-check``:

.. code-block:: text

   ss  ports 714  compared 672  without path 42  paths 2686  worst difference -0.49 ps  PASS
   tt  ports 714  compared 672  without path 42  paths 2686  worst difference +0.40 ps  PASS
   ff  ports 714  compared 672  without path 42  paths 2686  worst difference +0.42 ps  PASS
   ss  chain  setup WNS   351.31 ps  hold WNS   143.85 ps  PASS
   ff  chain  hold WNS    67.80 ps  PASS

The 42 ports without a path are ``scan_en`` and ``test_mode`` under case
analysis, the 17 unread inputs and the 23 constant result bits. The model
check was seen to fail on a model with one setup table shifted by 20 ps. The
models cover the functional mode only. The SRAM timing and power rest on abstract models with
a typical view only, so every figure at their pins is an estimate.
