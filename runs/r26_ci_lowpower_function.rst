.. ============================================================================
.. r26_ci_lowpower_function.rst
.. Continuous integration with the 3.1 function group
.. ============================================================================

========================================================
r26 Continuous Integration with the 3.1 Function Group
========================================================

1 Run
=====

CI ran ``.ci/run`` twice on a clean clone with an empty ``HOME``, on the
15 cores of the build machine with nothing else running. The first run
took commit ``4c20e5b``, whose CI is that of the landed release 3.1, and
the second took commit ``4636f00``. That commit runs the sign-off
command's mutants and coverage on the 3.1 sources in a group of their own,
``function_31``, with 3 threads. Before it, the 3.1 function step ran
lock, design and bench only, inside the ``lowpower_31`` group.

2 Result
========

Both runs passed all 40 steps. The groups' times are given in the
following table, each the sum of its steps in seconds.

==============  ======================  ======================
Group           ``4c20e5b``             ``4636f00``
==============  ======================  ======================
function_10     650 s on 2 threads      669 s on 2 threads
function_11     837 s on 2 threads      920 s on 2 threads
function_13     495 s on 1 thread       582 s on 1 thread
function_20     840 s on 3 threads      1,073 s on 2 threads
function_31                             806 s on 3 threads
flow_10         336 s on 2 threads      549 s on 1 thread
flow_20         800 s on 2 threads      817 s on 2 threads
lowpower_31     1,026 s on 3 threads    863 s on 2 threads
Whole run       1,050 s                 1,108 s
==============  ======================  ======================

The new step's report reads as follows.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 527 s
   PASS  coverage     3 of 3 items passed, 528 s
           note: lines: 99.6% by the design's own bench alone, which is what binds at a release
           note: branches: 98.5% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 805 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 107 (control): ...fmu_ctrl.sv:303: 'phase == PHASE_FINAL' stuck at 1, in the logic of u_ctrl.enter_done

Survivor 107 is the mutant that ``signoff/pending`` argues equivalent as
``mutant_enter_done``. The lock check reads N/A in CI, where no locked
limits are copied in.

3 Notes
=======

The new group costs 58 s on this machine, and the longest group is now
function_20 on 2 threads. Giving it a third thread would take one from a
group that already runs for 550 to 920 s, so the split was kept. The
landing of 3.1 reported 602 s for the first tree on its own machine. The
second tree's time there was not measured. The 8-core column and the
serial order below 8 cores were not run.
