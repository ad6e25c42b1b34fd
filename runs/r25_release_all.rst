.. ============================================================================
.. r25_release_all.rst
.. Clean run of all seven configurations
.. ============================================================================

===========================================
r25 Clean Run of All Seven Configurations
===========================================

1 Run
=====

``make signoff-all`` ran on a clean checkout of commit ``2de70a8`` with the
locked limits copied in, ``THREADS=6`` and ``SIGNOFF_THREADS=8``, in a
build folder of its own, from 09:52 to 13:32 (13,225 s). It built releases
1.0, 1.1, 1.2, 1.3, 2.0, 3.0 and 3.1 from the RTL and signed off each with
its own configuration. A continuous integration run of the same tree, on
7 cores, and the release-bar run of 3.1 shared the machine for its first
half hour.

2 Result
========

Every sign-off run ended in SIGNOFF PASS and every build met all 23 exit
criteria. Of the 135 steps, 134 passed:

.. code-block:: text

   SIGNOFF PASS mantella_fmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mantella_fmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mantella_fmu_base2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mantella_fmu_metal3: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mantella_fmu_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mantella_fmu_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mantella_fmu_low_power: 31 passed; not applicable: antenna, levels, faults
   exit criteria: 23 of 23 met        (each of the seven builds)
   bench periods: 9 of 9 passed
   failed: lowpower_xcheck
   signoff steps: 134 passed, 1 failed

The failed step is the four-state check of 3.1, which ended at once. The
script took 3.1's RTL list from the design description under
``build/lowpower/src``, which on a clean checkout is made only by later
steps, so the list was empty. Commit ``44d3f23`` takes the list from the
committed design description. The step was then run again in the same
checkout and build folder with that commit, and passed:

.. code-block:: text

   build/lowpower/checks-routed/xcheck/rtl.log       XCHECK PASS 400 clk cycles from 4 after reset, then 709 clk cycles of keypoint traffic
   build/lowpower/checks-routed/xcheck/netlist.log   XCHECK PASS 400 clk cycles from 4 after reset, then 709 clk cycles of keypoint traffic

The whole run was not repeated with the fix.

3 Release 3.1 and the GDS
=========================

The final DEF of 3.1 is byte for byte that of run r24, and so is its GDS
(sha256 ``fc3a623c...``), which is written without dates. The sign-off
figures of 3.1 equal those of run r24 (``power_mw`` 51.85 mW, setup
+21.2 ps at SS, hold +5.9 ps at FF), and the power split beside 3.0 passed
with the SRAM views' internal power at 25.859 mW in both.

4 Build space
=============

The run pruned each sign-off folder to its report, timing and logs once
that release's exit criteria were judged, keeping the power report of 3.0
for the split of 3.1. Its build folder, sampled every two minutes,
reached 28.3 GB at 13:32 and held 25 GB at the end, so ``make
signoff-all`` asks for about 32 GB of free space.

5 Unchecked
===========

The space figure is a sample, so the peak between two samples may have
been somewhat higher. The run was slower than run r22 (2 h 13 min for
six) on fewer threads and with the machine shared at its start.
