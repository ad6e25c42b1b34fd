.. ============================================================================
.. r17_grade_base.rst
.. First base of the grade, with the 1.3 RTL
.. ============================================================================

===============================================
r17 First Base of the Grade, with the 1.3 RTL
===============================================

1 Run
=====

This run is the first build of release 2.0 by ``make grade1200``: the 1.3
RTL synthesized at 0.8333 ns, the floorplan of 1.3, placement, the spare
stage with the spare clusters and decap, the tree, the route, filler and
the routed ECO, with the margins chosen in run r16. It ran at commit
``83ab2cb``, and the sign-off command then ran once on it
(``signoff run signoff/mantella_fmu_1200.toml``, with ``-j 8``). The build
was replaced by the next run, so its layout picture is not kept.

2 Figures
=========

The spare stage placed 759 spare cells in 27 clusters, 18 of them doubled on
its first coverage pass, with 118 tie cells of at most 13 inputs, and
23,925 decap cells. The flow's figures are given in the following table.

==========================  ===========  ==========
Figure                      Route        ECO
==========================  ===========  ==========
Setup at SS (ps)            +45.4        +45.4
Hold at FF (ps)             +5.3         +7.1
Ends under 50 ps at SS      10           10
``clk`` insertion at SS     223.2-264.2  same
SLVT share of cells         11.5%        11.5%
==========================  ===========  ==========

The worst class at SS is the gate's partial-product stage
(``u_gate.u_low_test.xx[3]`` to ``a_low[21]``, +45.4 ps), then the keypoint inputs
(``kp_valid`` to ``u_loader.pin_end``, +47.9 ps) and ``kp_valid`` into the
front clock gate's enable (+50.4 ps). The spare stage gave the loader's
leaves another place in the tree, and the ``kp_data`` ends of run r16 left
the list of ends under 50 ps.

3 Sign-off
==========

Every check passed but one. The run ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 606 s
   PASS  power        4 of 4 items passed, 654 s
   PASS  bench        16 of 16 items passed, 882 s
   PASS  gatesim      24 of 24 items passed, 975 s
   PASS  mutants      2 of 2 items passed, 1195 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mantella_fmu_1200: run once with --record, and commit it
   SIGNOFF FAIL mantella_fmu_1200 (not signed off): 28 passed; failed: record

Its figures: setup +49.3 ps at SS, hold +6.1 ps at FF and +18.7 ps at SS,
power 56.73 mW at TT with 1.12 mW of leakage, static drop 2.59%, and
``bench_lane_cycles_per_candidate`` 65.82 at 0.8333 ns. The worst setup path
of sign-off was ``kp_valid`` into ``u_loader.u_front_gate``.

4 Faults Found
==============

Three faults of the build were found on this run, each mended before the
next one:

- The routed ECO began with ``remove_fillers``, which also removes the
  kit's decap cells, since they are spacers like its filler. The final
  layout held no decap. The ECO now takes out only the cells of
  ``FILL_CELLS``.
- The abstract was written from the ECO's database and listed the supply
  pins last, where the 1.3 LEF lists them first. ``tests/lef_compare.py``
  failed on the pin order, and the grade's abstract is now written from its
  final DEF, as that of 1.3 was (``flow/grade1200/abstract.tcl``).
- The chain check between two abutted models timed the chain at 937.5 ps
  whatever the release. It now takes the release's period.

The decap of the stage, 81.4 pF at TT with 30% of each gap kept free, is
less than the 117.2 pF of release 1.3 for a larger current. The worst
sign-off path, ``kp_valid`` into the front gate's enable, is the change that
the plan of the grade makes in the loader: the two gates open on the valid
flags alone. Both are taken up in the next run.
