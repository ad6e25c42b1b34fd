.. ============================================================================
.. r08_hold_cells.rst
.. Hold cells at their cause and SRAM placeholder cells
.. ============================================================================

=============================
r08 Hold Cells
=============================

1 Run
=====

Run r07 carried 6,919 hold cells, 6,789 of them RVT buffers, which were
16.8% of the placed cells. This run finds where they sit and what they pay
for, removes the causes that the reports show, and streams the SRAM cells
as empty placeholders. The layout was rebuilt from the clock tree with
``make eco`` at commit ``b699579`` and judged by
``signoff run signoff/mantella_fmu.toml --out build/signoff/r08`` in both
modes at SS, TT and FF, without ``--record``. Every check passed except
``record``, which compares the figures with those recorded by r07 and failed
only because the cell area fell by more than its tolerance:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
         fail cell_area_um2: 5908.9, recorded as 6370.4 (within 127)
   SIGNOFF FAIL mantella_fmu (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: images/r08_route.png

2 Where the hold cells were
===========================

``make hold-budget`` (``flow/hold_budget.tcl``) follows each hold cell to the
pins that it finally drives and splits the hold need of the worst path into
each of those pins. On the layout of r07 the cells were spread as follows.

==========================================  =======  =======
Hold cells finally driving                  r07      r08
==========================================  =======  =======
scan inputs (SI) of flip-flops              4,284    458
SRAM inputs                                 671      288
data inputs (D) of flip-flops               705      627
other logic                                 1,250    92
several kinds                               9        0
all                                         6,919    1,465
==========================================  =======  =======

The scan inputs took 62% of the cells, not the SRAMs. At FF the 3,449
padded scan inputs of r07 saw a mean capture clock 24.1 ps later than their
launch clock, against a data path of 32.7 ps and a hold time of 6.1 ps. The
chains were stitched by location before the tree, so a hop often crossed
from a flip-flop on an ungated leaf to one behind a clock gate, whose branch
arrived later. At the SRAM inputs the need split into the 50 ps hold time of
the abstract model and a capture clock 30 to 47 ps later than the launching
registers, against data paths of 55 to 110 ps. The four small SRAMs, fed by
short paths, needed 43 to 49 ps of cells on average and the banks 17 to 22
ps. The 705 cells at data inputs are mostly on paths from input ports, whose
minimum input delay is zero by the port budgets (Section 7.3 of the
specification), and they are needed.

3 Changes
=========

* Scan order after the tree. ``flow/scan_reorder.tcl`` reorders each chain
  after the tree so that it visits the flip-flops of one leaf net in a row,
  the leaves in the order that the chain first reaches them. Each chain keeps
  its flip-flops and its ends. Leaf changes along the chains fell from 5,424
  to 932, and the chain wire stayed at 25.6 mm.
* SRAM clock. Each SRAM clock buffer is a sibling of the leaf buffer nearest
  the pin, not of the leaf driver nearest, and a BUFx12 instead of a BUFx4.
  The north banks' buffer still lies 54 and 78 um from the nearest leaf
  buffer, because no register stands near those banks.
* Delay cells. The kit's RVT delay cells (``HB1xp67`` to ``HB4xp67``) join
  the RVT buffers for hold repair. Every hold cell of hold repair is now one
  of them.
* Padding. The hold repairs after the tree and on the global routes pad only
  the ends that miss the margin, as the ECO already did. On the global routes
  of r07 the repair had added 1,195 buffers where 33 ends missed.
* ECO hold margin 7 ps. ``make hold-offset`` compares the flow's FF hold
  slack with sign-off's end by end. At the 200 ends nearest to failing in
  r07, sign-off read up to 4.73 ps less (mean 0.51 ps). The margin is that
  difference rounded up to 5 ps, plus 2 ps to keep at sign-off
  (specification, Section 9.1). On r08 the same comparison gave up to
  4.57 ps, and sign-off read +4.39 ps where the flow read +6.6 ps.
* SRAM cells. The GDS held the LEF abstracts of the SRAMs, whose own pins and
  supply rails stand 24 nm apart and gave the 128 M4.S.2 markers of r07. A
  drc and lvs run with ``--only drc,lvs`` on r07's layout streamed with
  empty SRAM cells passed both. Its notes say that the SRAMs were taken as
  their LEF pins, lvs traced the same 44,681 nets to them, and the windows
  that the deck checked held the same M4 pin shapes at the SRAM pin edges as
  with the abstracts. The SRAMs are thus still judged at their pins, so the
  flow streams them as empty placeholders, as the kit's own flow does, and
  the row and its stand-in script were removed.

4 Before and after
==================

The following table compares the sign-off figures of r07 and r08.

==============================  ================  ================
Figure                          r07               r08
==============================  ================  ================
setup slack, func SS            +36.9 ps          +36.2 ps
setup slack, shift SS           +320.2 ps         +298.8 ps
hold slack, SS / FF             +21.6 / +2.46 ps  +16.1 / +4.39 ps
hold cells                      6,919             1,465
placed cells                    40,441            35,024
cell area                       6,370.4 um2       5,908.9 um2
utilization                     53.0%             51.8%
power (workload, TT)            51.1 mW           50.5 mW
static IR drop                  2.36%             2.36%
drc markers (sampled)           128 M4.S.2        0
clock insertion at SS (own)     228.9 to 277.8    227.6 to 261.6
clock spread at SS (own)        49.0 ps           34.0 ps
==============================  ================  ================

The insertion and spread are the project's own clock report over every
register and SRAM clock pin. The SRAM clock pins now arrive at 241.3 to
261.6 ps at SS, within the registers' window, and the north banks are still
its latest pins. The cell area fell by 461 um2, so the utilization with the
fixed outline is 51.8%. Sign-off's routing check found no open, short or
rule violation. The global route's log of this run was not kept, because
r09 rebuilt the same folder.

5 Not done
==========

The SRAM figures rest on the abstract models with a typical view only and
are estimates. The drc run reads 79 of the die's 392 windows, as every run
does.
