.. ============================================================================
.. r22_release_all.rst
.. Clean run of all six configurations
.. ============================================================================

=========================================
r22 Clean Run of All Six Configurations
=========================================

1 Run
=====

``make signoff-all`` ran on a clean checkout of commit ``510c945`` with the
locked limits copied in, ``THREADS=8`` and ``SIGNOFF_THREADS=10``, in a
build folder of its own, from 05:00 to 07:13. It built releases 1.0, 1.1,
1.2, 1.3, 2.0 and 3.0 from the RTL and signed off each with its own
configuration, those of 2.0 and 3.0 now with the three runs of the review
testbench. A continuous integration run of the same tree, on 6 cores,
shared the machine for its first 18 minutes.

2 Result
========

All 112 steps passed in their first run. Every sign-off run ended in
SIGNOFF PASS and every build met all 23 exit criteria:

.. code-block:: text

   SIGNOFF PASS mantella_fmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mantella_fmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mantella_fmu_base2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mantella_fmu_metal3: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mantella_fmu_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mantella_fmu_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   exit criteria: 23 of 23 met        (each of the six builds)
   bench periods: 9 of 9 passed
   signoff steps: 112 passed, 0 failed

The sign-off figures of each configuration are given in the following
table. Setup, hold and power equal those of each release in
``runs/signoff.csv``, which holds no drop figure.

==========================  ==========  ==========  =========  ===========
Configuration               Setup       Hold        IR drop    Power (mW)
==========================  ==========  ==========  =========  ===========
``mantella_fmu``            +30.3 ps    +3.80 ps    2.36%      50.50
``mantella_fmu_eco1``       +31.5 ps    +3.56 ps    2.36%      50.55
``mantella_fmu_base2``      +31.1 ps    +3.52 ps    2.36%      50.67
``mantella_fmu_metal3``     +31.9 ps    +3.31 ps    2.36%      50.67
``mantella_fmu_1200``       +48.1 ps    +6.20 ps    2.59%      59.16
``mantella_fmu_compact``    +50.6 ps    +4.82 ps    1.55%      59.91
==========================  ==========  ==========  =========  ===========

The final DEFs of 2.0 and 3.0 are byte for byte those of runs r18 and r21.
Their GDS files differ from those builds in some bytes (1,308 for 3.0),
which were not traced in this run. They were traced later by writing the
GDS of 3.0 twice from the routed DEF of r21: the only differing bytes are
the dates of writing in the library's header record and in the 217
structure headers, two dates of six words each, of which the hour, minute
and second differed (218 records x 6 bytes = 1,308 bytes). The GDS of 3.1
is written without dates.

3 Build space
=============

The run pruned each sign-off folder to its report, timing and logs once
that release's exit criteria were judged, and removed the folder of the
bench period runs at the end. Its build folder, sampled every two minutes,
reached 21.6 GB at 07:08 during the bench period runs, and held 19 GB at
the end, so ``make signoff-all`` asks for about 25 GB of free space.

4 Unchecked
===========

The space figure is a sample, so the peak between two samples may have
been somewhat higher. The run did not write ``runs/signoff.csv``.
