.. ============================================================================
.. r19_release_all.rst
.. Clean run of all five releases
.. ============================================================================

====================================
r19 Clean Run of All Five Releases
====================================

1 Run
=====

``make signoff-all`` ran on a clean checkout of commit ``654305f`` with the
locked limits copied in, ``THREADS=8`` and ``SIGNOFF_THREADS=10``, in a
build folder of its own. It built releases 1.0, 1.1, 1.2, 1.3 and 2.0 from
the RTL and signed off each with its own configuration. The commits after
``654305f`` change documents only.

2 Result
========

Of the 91 steps, 90 passed in their first run. Every sign-off run ended in
SIGNOFF PASS and every build met all 23 exit criteria:

.. code-block:: text

   SIGNOFF PASS mantella_fmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mantella_fmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mantella_fmu_base2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mantella_fmu_metal3: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mantella_fmu_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   exit criteria: 23 of 23 met        (each of the five builds)

The layout of 2.0 is that of run r18:

.. figure:: images/r18_grade_release.png
   :width: 100%

   Release 2.0 as built by this run, the same layout as in run r18.

The figures of the five builds are given in the following table. Those of
1.0 to 1.3 equal their release runs, and the 2.0 build is the same layout
as that of run r18, its final DEF identical byte for byte.

=======  ============  =============  ==========  ========  ============
Release  Setup (ps)    Hold FF (ps)   Power (mW)  Drop      Placed cells
=======  ============  =============  ==========  ========  ============
1.0      +30.30        +3.80          50.50       2.358%    34,819
1.1      +31.49        +3.56          50.55       2.360%    35,068
1.2      +31.08        +3.52          50.67       2.362%    35,636
1.3      +31.90        +3.31          50.67       2.362%    35,636
2.0      +48.11        +6.20          59.16       2.595%    36,044
=======  ============  =============  ==========  ========  ============

The 2.0 steps of the run, besides its sign-off, all passed: the flow with
the proof of the routed netlist (174 s), the classes, the spare checks, the
views and the LEF comparison with 1.3, the lockstep run with its two bad
copies (268 s), the 11 mutants of the changed lines (407 s, 9 caught and 2
equivalent as listed), the routed floorplan, bump, clock and SLVT checks,
the four-state and scan shift simulations, the twins, models, chain check,
hold budget and chain hops.

3 What Failed
=============

The last step, the testbenches of 1.0, 1.1 and 1.3 at three periods, failed
because the disk filled while it ran: two of its sign-off runs wrote empty
reports, which ``tests/bench_periods.py`` reads as a failure. The builds of
the earlier release runs were removed, and the step alone was run again in
the same checkout:

.. code-block:: text

   pass  mantella_fmu_metal3-0.9375   PARTIAL             151 s
   pass  mantella_fmu_metal3-0.8333   PARTIAL             150 s
   pass  mantella_fmu_metal3-1.25     PARTIAL             144 s
   bench periods: 9 of 9 passed

The whole run takes about 25 GB of build space with five releases.

4 Release Bars
==============

The sign-off run of 2.0 with ``--release`` ran on the build of run r18 in
the working tree and ended in SIGNOFF PASS with 30 checks passed, its run
record among them. CI ran on a clean clone of commit ``257ffce`` with an
empty home folder and four threads, beside this run, and passed 25 of 25
steps in about 37 minutes.
