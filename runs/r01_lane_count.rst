.. ============================================================================
.. r01_lane_count.rst
.. Lane count from the first synthesis
.. ============================================================================

===========================
r01 Lane Count (L = 16, 32)
===========================

1 Purpose
=========

The distance array has L lanes, and the specification sets L to 16 or 32,
whichever brings the placed cell count nearest the planned 48,000. Both values
were taken through synthesis and global placement on the same RTL (commit
``fca081b``) and the same floorplan, with ``make LANES=16`` in its own build
folder and the default ``LANES=32`` in the main one.

2 Results
=========

The cell counts are given in the following table. Placed counts leave out the
5,412 tap and end cells.

==========================  ==========  ==========
Figure                      L = 16      L = 32
==========================  ==========  ==========
synthesized cells           27,414      30,175
registers                   7,990       8,466
placed cells                30,292      32,883
placed cell area (um2)      5,286       5,698
placed WNS at SS (ps)       -3.6        -7.6
SLVT share, placed          8.9%        6.4%
==========================  ==========  ==========

3 Decision
==========

L = 32 comes nearer 48,000 placed cells and is kept. Both counts lie well
below the planned figure, because the lanes take far fewer cells than the
plan's estimate (the array is about 8,200 cells at L = 32 against the
estimated 18,000) while the gate takes more (about 10,000 against 6,000).
The cell area matters more for the outline than the count, and at L = 32 it
already fills 52.3% of the trial outline with the macros counted. The clock
tree and repair still have to be added, so the final count will rise. No
logic was added to approach the planned count.
