.. ============================================================================
.. r10_release.rst
.. Release 1.0 from a clean checkout
.. ============================================================================

=============================
r10 Release 1.0
=============================

1 Run
=====

``make signoff`` ran once on a clean checkout of commit ``14c895b``, with
8 threads for the layout and 12 for the sign-off run. It rebuilt the layout
from the RTL to GDS with the ECO, wrote the hand-off views, ran the
project's own checks on that one build and then the whole sign-off run in
both modes at SS, TT and FF. It took 21 minutes 26 seconds, of which the
sign-off run took 17. All 17 steps passed:

.. code-block:: text

   pass  flow  (157 s)
   pass  handoff  (46 s)
   pass  floorplan  (1 s)
   pass  routed  (11 s)
   pass  bumps  (0 s)
   pass  clocks  (0 s)
   pass  slvt  (1 s)
   pass  xcheck  (1 s)
   pass  scan_shift  (1 s)
   pass  twins  (1 s)
   pass  models  (17 s)
   pass  chain  (1 s)
   pass  hold_budget  (4 s)
   pass  chain_hops  (4 s)
   pass  signoff  (1036 s)
   SIGNOFF PASS mantella_fmu: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   pass  hold_offset  (3 s)
   pass  criteria  (1 s)
   signoff steps: 17 passed, 0 failed

The lock check is not applicable in a clean checkout, because the lock that
it compares with is not part of the repository. The ``record`` check passed,
so every recorded figure of r09 was reproduced.

.. image:: images/r09_route.png

2 Exit criteria
===============

The last step, ``tests/exit_criteria.py``, gave every exit criterion of the
requirements from this one build:

.. code-block:: text

   met   setup slack, func SS                   +30.30 ps
   met   hold slack, func SS                    +18.67 ps
   met   setup slack, func TT                   +135.27 ps
   met   hold slack, func TT                    +10.49 ps
   met   setup slack, func FF                   +193.48 ps
   met   hold slack, func FF                    +3.80 ps
   met   setup slack, shift SS                  +325.88 ps
   met   hold slack, shift SS                   +18.67 ps
   met   setup slack, shift TT                  +508.53 ps
   met   hold slack, shift TT                   +10.49 ps
   met   setup slack, shift FF                  +608.57 ps
   met   hold slack, shift FF                   +3.80 ps
   met   sign-off verdict                       SIGNOFF PASS
   met   chain pin twins                        133 pairs, 0 mismatched, 0 missing
   met   model ss, worst port difference        -0.49 ps over 672 ports
   met   model tt, worst port difference        -0.58 ps over 672 ports
   met   model ff, worst port difference        -0.33 ps over 672 ports
   met   model shift_ss, worst port difference  -0.52 ps over 670 ports
   met   model shift_tt, worst port difference  -0.72 ps over 670 ports
   met   model shift_ff, worst port difference  -0.34 ps over 670 ports
   met   chain paths, setup at SS               +349.98 ps
   met   chain paths, hold at SS                +133.89 ps
   met   chain paths, hold at FF                +64.45 ps
   exit criteria: 23 of 23 met

The chain paths are timed with the models of two abutted instances, the
model differences are limited to 10 ps, and the twins are checked on two
abutted copies of the hand-off LEF.

3 Other figures
===============

The build gave the same layout as r09. The following figures are from its
reports.

==============================  ==========================================
Figure                          r10
==============================  ==========================================
placed cells                    34,819
cell area                       5,893.6 um2
utilization                     51.8%
power (workload, TT)            50.5 mW (estimate)
static IR drop                  2.36% (estimate)
drc markers (sampled)           0
register skew at SS             20.3 ps
mutants                         93.3% all, 95% control
line and branch coverage        99.6%, 99.4%
lane-cycles a candidate         65.82
flow less sign-off, FF hold     up to 4.08 ps at the 200 ends nearest to failing
chain hops at SS                at least 162.6 ps (east registers to pins)
global route overflow           one track on one gcell edge, resolved
==============================  ==========================================

4 Release run
=============

``signoff run signoff/mantella_fmu.toml --release --out build/signoff/release``
ran once on the same build, with its own output folder, after
``make signoff``.

5 Release verdict
=================

The release run applied the release bars and ended as follows:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mantella_fmu: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The three mutant survivors stay listed in ``signoff/pending`` with the reason
that each is equivalent, and no check fails under them, so they do not bar
the release. The lock comparison is not applicable in a clean checkout. In
the working tree of the same commit's layout inputs the lock check passed in
runs r08 and r09.

6 Not done
==========

The SRAM timing, power and IR figures rest on the kit's abstract models,
which have a typical view only, and are estimates. The drc deck ran on 79 of
the die's 392 windows. The SRAM cells of the GDS are placeholders, so the
chip's DRC and LVS must check the memories' own layouts.
