# Mantella-FMU

Mantella-FMU is the guided keypoint-descriptor matcher of the surround-camera
localization processor, hardened as one flat ASAP7 macro (`mantella_fmu`) at
1.0667 GHz with eight SRAM macros. The chip carries four instances, one per
camera, abutted west to east on the landmark chain. Each frame the macro loads
up to 512 keypoints, gates up to 256 landmarks by a Mahalanobis test over the
grid cells under each gate, forms exact squared L2 distances on a 32-lane
array, applies the ratio test and sends only mutual-nearest pairs. Release
2.0 is its 1.2 GHz grade, a drop-in for the same array.

![Routed design of release 2.0, spare cells in red, decap in green, SRAMs in blue](runs/images/r18_grade_release.png)

## Release 2.0

Release 2.0 runs the core clock at 1.2 GHz (0.8333 ns, one eighth of the
LPDDR5X-9600 data rate) with the function, register map and port behaviour
of release 1.3, and takes the place of a 1.3 instance in the same
four-instance array: its LEF has exactly the pins, layers, shapes, pin order
and outline of `views/1.3` (`make grade1200-lef-compare`). Inside the
outline it is a new base, built by `make grade1200` under
`build/grade1200/flow` (specification, Section 17):

- One RTL change, in `eco/grade1200/rtl.patch`: the keypoint loader's two
  clock gates open on the valid flags alone, which takes `kp_valid`, the
  input with the least room, off both gate enables. No register moves, and
  a lockstep run against the 1.3 RTL for every bench run shows every port
  equal in every cycle of both clocks (`make grade1200-lockstep`; it fails,
  as it must, on a copy with `res_valid` a cycle late and on one with a
  result stage moved). Of the 11 mutants of the changed lines, 9 are
  caught and 2 are argued equivalent in `signoff/pending`.
- Synthesis and repair at 0.8333 ns with `constraints/grade1200`, repair
  aims of 30 ps of setup and 8 ps of hold, and a routed ECO that repairs
  setup on the extracted wires before hold (run r16).
- 903 spare cells placed before the tree on the grade's own placement, with
  the reach derived again for 833.3 ps (32.3 um, 64.6 um for flip-flops)
  and every cell in reach with any one spare taken out, and 105.0 pF of
  decap placed before the tree, with room kept for the tree and the repair
  by each tile's measured growth (runs r17 and r18).

The release build (run r18) ends in **SIGNOFF PASS** at 0.8333 ns in both
modes at SS, TT and FF: setup +48.1 ps at SS, hold +21.9 ps at SS and
+6.2 ps at FF, `clk` insertion 236.1 to 270.6 ps with 34.5 ps of skew,
static drop 2.59% and power 59.16 mW at TT (both estimates on the abstract
SRAM models), SLVT 13.1%, 36,044 placed cells with the 903 spares, and
65.82 lane-cycles a candidate. The released LEF and Liberty models of both
modes at SS, TT and FF are committed under `views/2.0`. The run with the
release bars also ends in SIGNOFF PASS. One `make signoff-all` on a clean
checkout of commit `654305f` (run r19) built 1.0, 1.1, 1.2, 1.3 and 2.0 and
gave **SIGNOFF PASS** for all five, with 23 of 23 exit criteria each and the
2.0 layout identical to that of r18; its last step, the testbenches at three
periods, failed on a full disk and passed when run again (9 of 9). The
design is signed off at release 2.0 at 0.8333 ns (records r18 and r19).

Open or weaker than planned in release 2.0, none of which fails a check:

- The keypoint input class moves with the tree from build to build (+7.9 to
  +44.6 ps at SS in the flow for builds that differed only in the decap
  reserve); each build is judged by its own sign-off.
- The decap holds 105.0 pF, below the 117.2 pF of release 1.3, because a
  denser reserve took 10 to 20 ps from every class of path (run r18).
- Hold at FF reads +6.4 ps in the flow against the ECO's aim of 9 ps, and
  +6.2 ps at sign-off.
- The power cost of the front gate opening in idle cycles was not measured
  apart from the layout's other differences.
- No run toggles `kp_valid` in every cycle with the bench's own checks;
  the four-state check does so with unknown `kp_data` between beats
  (design review, row 50). No run sends landmarks of slots 0 and 1 back to
  back with a keypoint near the threshold (row 51); the gate's stages are
  unchanged.
- The three surviving sign-off mutants of release 1.0 stand, as in 1.3.

## Release 1.3

Release 1.3 adds `RATIO.REJECT_SINGLE` (bit 8 of offset 0x010, reset 0):
when the frame's copy of it is 1, a landmark with exactly one candidate
fails the ratio test, and its keypoint is not given to another landmark.
At the reset value the macro sends what release 1.2 sends (interface
specification, Sections 5.2 and 6.1). The RTL, model and testbench changes
are the patches in `eco/metal3`, applied after those of 1.1. The change is
made with the spares of release 1.2 alone, as a metal-only stage
(`make metal3`) on the routed 1.2 database (specification, Section 16):

- Ten spares of clusters 6_4 and 8_3 carry the two new registers, their
  next state, bit 8 of the read data and the single-candidate term of the
  ratio test. No cell is added, removed, moved or resized, and decap and
  filler stay.
- Only the 27 nets whose pins change are routed again, each whole, on M2
  to M7; every other net keeps its wiring, and M8, M9, V7 and V8 are
  unchanged. The fix adds 261 um of wire.
- Every changed end keeps at least 22.6 ps of hold at FF in the flow, so no
  spare buffer was needed.

Ports, pins, pin order, outline and every cell are those of 1.2. The
released LEF and Liberty models of both modes at SS, TT and FF are
committed under `views/1.3`; the LEF has the lines of 1.2. Its figures come
from run r13, one `make signoff-all` on a clean checkout of commit
`81273f3`, which built 1.0, 1.1, 1.2 and 1.3 and signed off each with its
own configuration: all four end in **SIGNOFF PASS** in both modes at SS, TT
and FF, and all 23 exit criteria of each build are met. The run with the
release bars on the 1.3 build also ends in SIGNOFF PASS. The design is
signed off at release 1.3 (record r13).

The 1.3 testbench changed after the release. The entry sweep of its abort
run sent the landmark end record at offsets set for 0.9375 ns, so the run
failed at 0.8333 and 1.25 ns without a fault of the design. Its figures now
come from the clocks and from port events of the same run (record r15,
design review row 48), as the testbench that is to judge the 1.2 GHz grade
must. The RTL, layout and views of 1.3 are unchanged. One `make
signoff-all` on a clean checkout of commit `4658e6e` again gives
**SIGNOFF PASS** for 1.0, 1.1, 1.2 and 1.3, with all 23 exit criteria of
each build met, and the testbenches of 1.0, 1.1 and 1.3 pass at 0.9375,
0.8333 and 1.25 ns (run r15).

Open or weaker than planned in release 1.3, none of which fails a check:

- The three surviving mutants of release 1.0, listed in `signoff/pending`.
  Of the 18 mutants on the changed lines of 1.3 (`make metal3-mutants`),
  17 are caught and one, a lost reset of the engine copy, is argued
  equivalent.
- The spare plan serves one fix in an area: with one spare of a type taken
  out, 16 of the 31 clusters leave cells beyond 35 um of the next spare of
  that type, and after this fix clusters 5_4 and 7_3 are such clusters.
  The plan for the next base is corrected in the specification,
  Section 16.5.
- The two used spare flip-flops capture function, so test patterns must
  be generated again for 1.3; none were.
- The read data of bit 8 goes to cluster 6_4 and back, which makes it the
  worst shift-mode path (+252.2 ps against +275.7 ps in 1.2).
- The decap, `hclk` spread and drop analysis notes of release 1.2 stand.

## Release 1.2

Release 1.2 has the function, ports, pins, pin order, outline and register
map of release 1.1 and changes only its base layers, as an ECO stage
(`make base2`) on the routed 1.1 database (specification, Section 15):

- 561 spare cells for later metal-only fixes, in 31 clusters on a 10 x 5
  grid over the logic, named `spare_`, inputs tied low, outputs open. Every
  logic gate and register lies within 35 um of each spare type and 70 um of
  a spare flip-flop. The 64 spare flip-flops are on the clock tree and in
  the scan chains, two of them on `hclk`.
- 31,938 decap cells, 117.2 pF at TT, in the free sites of the tiles that
  draw 95% of the charge, with filler elsewhere.
- A sibling leaf buffer for the 1.1 flip-flops of the two overloaded clock
  leaves: no flop end is under the 7 ps ECO hold margin at FF in the flow,
  the scan input of `u_tracker.read_kp[1]` is back at +11.2 ps (1.0:
  +10.95 ps), and the sign-off clock slew is back at 24.3 ps (1.0: 24.2).

No 1.1 cell moved; 568 cells were added and 432 nets rerouted, within twice
the estimate. The released LEF and Liberty models of both modes at SS, TT
and FF are committed under `views/1.2`, and every sign-off run of 1.2 checks
that make rebuilds them. Its figures come from run r12, one `make
signoff-all` on a clean checkout of commit `acc2eae`, which built 1.0, 1.1
and 1.2 and signed off each with its own configuration: all three end in
**SIGNOFF PASS** in both modes at SS, TT and FF, and all 23 exit criteria
of each build are met. The run with the release bars on the 1.2 build
also ends in SIGNOFF PASS. The design is signed off at release 1.2
(record r12).

Open or weaker than planned in release 1.2, none of which fails a check:

- The three surviving mutants of release 1.0, listed in `signoff/pending`.
- The decap holds 117 pF against the 4.7 nF that would hold a whole cycle's
  charge within the droop that the 3% budget leaves, so the chip's own
  decoupling carries the rest (specification, Section 15.3). Its leakage,
  0.49 uW at TT, is measured with the circuit simulator and is not in the
  sign-off power, because the kit's Liberty files have no decap cells.
- The `hclk` sibling buffer clocks its five registers about 6 ps early,
  which widens the `hclk` spread at SS from 2.2 to 8.2 ps in the flow.
- No metal-only fix was made with the spares, so their reach rests on the
  distance derivation of the specification, Section 15.2, and the coverage
  check, and no dynamic drop analysis was run on the decap.
- No test places a `DIST_MAX` write in the cycle of the Load entry that ends
  an abort (design review, row 28), as in 1.1.

## Release 1.1

Release 1.1 adds the distance ceiling register `DIST_MAX` (offset 0x034,
bits [21:0], reset 0x3FFFFF): a mutual pair is sent only when its best
distance is at most the ceiling, and at the reset value the macro sends
what release 1.0 sends (interface specification, Section 5.4). It is made as
a functional ECO on the routed database of release 1.0: the RTL, model and
testbench changes are the patches in `eco/`, which make applies to a copy of
the frozen sources, and the change is the stage `make eco1` on the 1.0
database (specification, Section 14). Ports, pins, pin order, outline and
the place of every 1.0 cell are unchanged; 303 cells were added and 54
read-data gates removed, within the bounds of twice the estimate. Its
figures come from run r11, one `make signoff` on a clean checkout that
built 1.0 and then the ECO, with the sign-off configuration of each:
both end in **SIGNOFF PASS** in both modes at SS, TT and FF, and all 23 exit
criteria of the 1.1 build are met, as are those of 1.0. The run with the
release bars on the 1.1 build also ends in SIGNOFF PASS. The design is
signed off at release 1.1 (record r11, commit `06a6057` for the layout
inputs).

The 1.1 testbench did not change after the release. As released it passes
at 0.9375, 0.8333 and 1.25 ns (run r15), as does that of 1.0.

![ECO cells of release 1.1 in red](runs/images/r11_eco.png)

Open or weaker than planned in release 1.1, none of which fails a check:

- The three surviving mutants of release 1.0, listed in `signoff/pending`;
  no mutant of the change survives.
- The scan input of `u_tracker.read_kp[1]` ends at +5.9 ps of hold at FF
  in the flow, under the ECO hold margin of 7 ps, and at +5.87 ps at
  sign-off. Its data path is unchanged, but 20 of the new flip-flops went on
  its clock leaf, doubling the leaf's load, and repair held to the changed
  nets can't mend it (record r11, Section 4). Release 1.2 mends it.
- No test places a `DIST_MAX` write in the cycle of the Load entry that ends
  an abort; the interface specification leaves that outcome free (design
  review, row 28).

## Release 1.0

Release 1.0 is the frozen RTL (L = 32) on the outline fixed at RTL freeze,
279.18 x 139.59 um, routed and judged in both modes (functional and scan
shift) at SS, TT and FF. Its figures come from run r10, one `make signoff`
on a clean checkout of commit `14c895b`, which rebuilt the layout to GDS,
wrote the hand-off views and ran the project's own checks and the whole
sign-off run on that one build. The whole sign-off run ends in
**SIGNOFF PASS**, and all 23 exit criteria of the build are met. The run with
the release bars (`signoff run signoff/mantella_fmu.toml --release`) on the
same build also ends in SIGNOFF PASS. The design is signed off at release
1.0 (record r10), and `make signoff` still rebuilds it and gives SIGNOFF PASS
for its configuration `signoff/mantella_fmu.toml` (run r11).

Closed in this release:

- drc. The SRAM cells are streamed as empty placeholders for the memory's
  own layout, as the kit's flow does, and sign-off takes them as their LEF
  pins. The 128 M4 spacing markers of r07, all between shapes of the kit's
  SRAM abstracts, are gone (run r08).
- Hold cells cut at their cause, from 6,919 to 1,305: scan chains reordered
  by clock leaf after the tree, the kit's delay cells for hold, padding only
  of ends that miss, and four SRAM clocks at the registers' early edge
  (runs r08 and r09). Placed cells fell from 40,441 to 34,819.
- The ECO's hold margin of 7 ps, derived from the measured difference
  between the flow and sign-off at FF (specification, Section 9.1).
- Shift-mode Liberty models at SS, TT and FF beside the functional ones,
  all six within 0.72 ps of the routed macro's own timing.
- The chain's stages where the layout has them, with each hop's slack
  (specification, Section 8.3).

Open, listed in `signoff/pending`, none of which fails a check:

- `mutant_fetch_row`, `mutant_gate_entry` and `mutant_enter_done`: three
  surviving mutants, each argued equivalent in its row. Directed tests from
  the specification did not tell them apart at the ports or at a documented
  register. The mutant scores pass (93.3% and 95%).

The planned size of about 48,000 placed cells is corrected to the measured
count: L = 32 is the largest lane count, the lanes took 8,312 cells against
the estimated 18,000, and nothing is added to reach the estimate. With the
outline fixed, the routed utilization is what the cells give, 51.8% against
the 53% for which the outline was sized.

## Targets

The following table compares the specification's targets with the measured
results of release 2.0 at its own clock (run r18), release 1.3 (run r13), release 1.2 (run r12), release 1.1 (run
r11) and release 1.0 (run r10); see [runs/runs.rst](runs/runs.rst). Figures at the SRAM pins
rest on abstract models with a typical view only and are estimates.

| Target | Specification | Release 2.0 (r18) | Release 1.3 (r13) | Release 1.2 (r12) | Release 1.1 (r11) | Release 1.0 (r10) |
|---|---| --- |---|---|---|---|
| Core clock | 1.0667 GHz (937.5 ps), setup at SS with 5% OCV and 28 ps uncertainty | +48.1 ps at 1.2 GHz (833.3 ps), sign-off STA | +31.9 ps, sign-off STA | +31.1 ps, sign-off STA | +31.5 ps | +30.3 ps |
| Hold | at SS and FF | +21.9 ps at SS, +6.2 ps at FF | +18.2 ps at SS, +3.31 ps at FF | +18.6 ps at SS, +3.52 ps at FF | +18.6 ps, +3.56 ps | +18.7 ps, +3.80 ps |
| Scan shift mode | 100 MHz | setup +215.4 ps, hold as functional | setup +252.2 ps, hold as functional | setup +275.7 ps, hold as functional | setup +274.8 ps | setup +325.9 ps |
| Clock insertion and skew | at most 350 ps and 80 ps at SS | 236.1 to 270.6 ps, 34.5 ps, registers and SRAM pins | 221.6 to 261.7 ps, 40.0 ps, registers and SRAM pins | 219.7 to 261.1 ps, 41.4 ps, registers and SRAM pins | 219.7 to 261.1 ps, 41.4 ps | 219.3 to 260.7 ps, 41.4 ps |
| Placed cells | about 48,000 first estimate, corrected to the measured count (L = 32 is the largest lane count, and nothing is added) | **36,044** routed with 903 spares, decap apart (30,446 synthesized) | **35,636**, those of 1.2, 10 spares now in use (30,162 in the 1.3 synthesis, the equivalence reference) | **35,636** routed with 561 spares, decap apart (30,572 synthesized) | 35,068 (30,572) | 34,819 (29,990) |
| Throughput | at most 66 lane-cycles a candidate | 65.82 at 0.8333 ns | 65.82 | 65.82 (sustained workload) | 65.82 | 65.82 |
| Outline | 2:1 at 53% utilization, fixed at RTL freeze | that of 1.3, 279.18 x 139.59 um | 52.1%, that of 1.2 | 279.18 x 139.59 um (38,970.7 um2), 52.1% routed without decap | 51.9% | 51.8% |
| SLVT share | at most 32% of cells | 13.1% | 6.1% | 6.1% | 6.2% | 6.2% |
| Static IR drop | 3% per rail, the macro's share (specification, Section 10) | 2.59% with the grade's SRAM power (estimate) | 2.36% (estimate) | 2.36%, fed at a 40 um bump array (estimate) | 2.36% | 2.36% |
| DRC and LVS | clean | clean | clean | clean, SRAM cells as placeholders | clean | clean |
| Power | workload at TT | 59.2 mW (estimate) | 50.7 mW (estimate) | 50.7 mW (estimate, SRAM power assumed) | 50.6 mW | 50.5 mW |
| Chain pin twins | every chain pin matches its twin | 133 pairs, 0 mismatched | 133 pairs, 0 mismatched | 133 pairs, 0 mismatched | 133 pairs, 0 mismatched | 133 pairs, 0 mismatched |
| Liberty models within 10 ps of STA | every port path at SS, TT and FF | within 0.49 ps, from the 2.0 database | within 0.72 ps, from the 1.3 database | within 0.72 ps, functional and shift models, from the 1.2 database | within 0.72 ps | within 0.72 ps |
| Chain paths between abutted instances | setup at SS, hold at SS and FF, with the models | setup +338 ps, hold +154 / +78 ps, at 0.8333 ns | setup +348 ps, hold +135 / +64 ps | setup +349 ps, hold +134 / +64 ps | setup +350 ps, hold +134 / +64 ps | same |
| ECO of the release | no cell of the release below moved; added, removed and rerouted within twice the estimate | new base; its routed ECO adds 62 hold cells and reroutes 122 nets | metal only: 0 added, removed, moved or resized; 27 nets rerouted (bound 54) | 0 moved; 568 added (bound 1,150), 0 removed (0), 432 nets rerouted (732) | 0 moved; 303 added (536), 54 removed (92), 625 nets (1,072) | n/a |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** at 0.8333 ns | **SIGNOFF PASS**, also with the release bars | **SIGNOFF PASS**, also with the release bars | **SIGNOFF PASS**, also with the release bars | **SIGNOFF PASS**, also with the release bars |

## Use

The project needs the installed sign-off command `signoff` and the tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. `make ci` is the test command. It runs the model tests, the
check that the case files match their generator, the sign-off command's
function checks of releases 1.0 and 1.1 (lock, design, bench, mutants and
coverage), the lock, design and bench checks of 1.3, and for release 2.0 its
sources, its function checks at 0.8333 ns (lock, design, bench, mutants and
coverage), the lockstep run against the 1.3 RTL, the LEF comparison's
tests, the grade's flow through placement with its equivalence check, its
spare checks and its early sign-off run. It also runs the flow of 1.0
through global placement with the equivalence check, the floorplan check,
the four-state check, the scan shift check, the chain twin check and the
early sign-off run on the placed DEF, and the lock and design checks of
1.2 with the tests of the spare coverage script. `make all` runs the flow
alone, and `make bench` the testbench in Verilator.

`make signoff` rebuilds release 1.0 from the RTL to GDS with its ECO, then
release 1.1 (`make eco1-sources`, `make eco1` on the 1.0 database), release
1.2 (`make base2` on the 1.1 database), release 1.3 (`make metal3-sources`,
`make metal3` on the 1.2 database) and release 2.0 (`make grade1200-sources`
and `make grade1200`, the flow's own stages on the grade's sources). On the
2.0 build it runs the equivalence check of the routed netlist, the worst
paths by class, the spare checks, the views and their LEF comparison with
1.3, the lockstep run and its two bad copies, the 11 mutants of the changed
lines (`make grade1200-mutants`), the project's own checks and models, the
whole sign-off run of `signoff/mantella_fmu_1200.toml`, which passes only on
SIGNOFF PASS, and the hold, chain and exit-criteria reports. `make
signoff-all` does the same and also runs the checks, sign-off and exit
criteria of releases 1.0, 1.1, 1.2 and 1.3 with their own configurations,
and the testbenches of 1.0, 1.1 and 1.3 at 0.9375, 0.8333 and 1.25 ns
(`tests/bench_periods.py`). Both run outside CI, as does `make
metal3-mutants`. `make grade1200-release-views`, `make
metal3-release-views` and `make release-views` copy the released views of
2.0, 1.3 and 1.2 into `views/`. `make grade1200-trial` and `make
grade1200-estimate` repeat the trial of record r14. A `make signoff-all`
of the five releases needs about 25 GB of build space.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of the macro, as frozen at release 1.0 |
| `eco/` | patches of release 1.1 to the RTL, model, testbench and cases; `eco/metal3/` those of release 1.3, `eco/grade1200/` those of release 2.0, each with its changed-line mutants |
| `tb/` | testbench and simulation models of the macros and the clock gate |
| `model/` | bit-exact reference model |
| `tests/` | model tests, case generator and generated case files, the project's own checks, and `tests/lockstep/`, the lockstep run of 2.0 against 1.3 |
| `constraints/` | SDC of the functional and scan shift modes; `constraints/grade1200/` those of the 1.2 GHz grade |
| `flow/` | floorplan, pin, power grid, placement and scan scripts; `flow/eco1/` the ECO of release 1.1; `flow/base2/` the base-layer change of release 1.2; `flow/metal3/` the metal-only change of release 1.3; `flow/grade1200/` release 2.0, the 1.2 GHz grade, and its trial |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configurations of each release, locked limits and open items |
| `views/` | released LEF and Liberty models of releases 1.2, 1.3 and 2.0 |
| `runs/` | run table and run records |
