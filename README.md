# Mantella-FMU

Mantella-FMU is the guided keypoint-descriptor matcher of the surround-camera
localization processor, hardened as one flat ASAP7 macro (`mantella_fmu`)
with eight SRAM macros. The chip carries four instances, one per camera,
abutted west to east on the landmark chain. Each frame the macro loads up to
512 keypoints, gates up to 256 landmarks by a Mahalanobis test over the grid
cells under each gate, forms exact squared L2 distances on a 32-lane array,
applies the ratio test and sends only mutual-nearest pairs. The latest
release, 3.1, is release 3.0 with register clock gating: the same outline,
pins, bump map and port behaviour, and 13% less power, for a chip whose
four instances have a smaller power budget.

<img src="runs/images/r24_lowpower_release.png" width="480" alt="Routed layout of release 3.1, spare cells in red, decap in green, SRAMs in blue">

Release 3.1 is signed off (run r24) and drops into a 3.0 array.

## Targets and results

The specification's targets and the measured results of release 3.1 are
given in the following table, from run r24 and `runs/signoff.csv`. Power
and IR drop rest on the kit's abstract SRAM models and are estimates.

| Target | Specification | Release 3.1 |
|---|---|---|
| Core clock | 1.2 GHz (833.3 ps) | 1.2 GHz |
| Power at TT, workload | at most 54.9 mW | 51.85 mW (3.0: 59.91 mW), cells 12.91 mW (3.0: 20.98 mW) |
| Setup at SS, 5% OCV, 28 ps uncertainty | 0 ps or more in both modes | +21.2 ps functional, +275.7 ps scan shift at 100 MHz |
| Hold at SS and FF | 0 ps or more, and 7 ps at FF in the flow | +20.6 ps at SS and +5.9 ps at FF, flow +8.1 ps at FF |
| Clock insertion and skew at SS | at most 350 ps and 80 ps | 241.1 to 282.8 ps, 41.7 ps, registers and SRAM pins |
| SLVT share | at most 32% of cells | 16.1% |
| Outline | 3.0's, 31,119.9 to 31,120.3 um2 | 249.48 x 124.74 um, 31,120 um2 |
| Utilization | band 63.2 to 67.7% (3.1's own) | 63.6% placed, 65.0% routed |
| Placed cells | about 48,000 planned, corrected to the measured count | 34,338 with 822 spares, decap apart (27,974 synthesized) |
| Throughput | at most 66 lane-cycles a candidate on the frame of `tests/gen_cases.py` | 65.82 |
| Static IR drop, 6 x 3 bumps | at most 3% per rail | 1.47% VSS, 1.15% VDD (estimate) |
| DRC and LVS | clean | clean, SRAM cells as placeholders |
| Pins against 3.0 | every pin's name, layer, width, place and order | 718 pins, no mismatch |
| Chain pin twins | every chain pin matches its twin | 133 pairs, 0 mismatched |
| Ports against 2.0 | cycle for cycle | 15 of 15 lockstep runs match |
| Liberty models against the macro | every port path within 10 ps at SS, TT and FF | within 1.99 ps, six models |
| Chain paths between abutted instances | setup at SS, hold at SS and FF | setup +436.86 ps, hold +131.95 / +53.73 ps |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** |

## Releases

Every release is listed in the following table with the commit of its
release tag. The changes, figures and open items of each are in the
[release notes](doc/release_notes.rst), and the runs in
[runs/runs.rst](runs/runs.rst).

| Release | Core clock | Outline | Commit | Record | Sign-off |
|---|---|---|---|---|---|
| 1.0 | 0.9375 ns | 279.18 x 139.59 um | `14c895b` | r10 | SIGNOFF PASS |
| 1.1 | 0.9375 ns | 279.18 x 139.59 um | `6af5330` | r11 | SIGNOFF PASS |
| 1.2 | 0.9375 ns | 279.18 x 139.59 um | `82d2912` | r12 | SIGNOFF PASS |
| 1.3 | 0.9375 ns | 279.18 x 139.59 um | `51c0505` | r13, r15 | SIGNOFF PASS |
| 2.0 | 0.8333 ns | 279.18 x 139.59 um | `654305f` | r18, r19 | SIGNOFF PASS |
| 3.0 | 0.8333 ns | 249.48 x 124.74 um | `510c945` | r21, r22 | SIGNOFF PASS |
| 3.1 | 0.8333 ns | 249.48 x 124.74 um | `2de70a8` | r24, r25 | SIGNOFF PASS |

Each release also passed with the release bars, and run r25 signed off
all seven configurations again from one clean checkout of `2de70a8`, with
23 of 23 exit criteria each. Its four-state check of 3.1 failed on an
empty RTL list in the script, which `44d3f23` fixed, and passed when run
again in that checkout.

## Build and test

The project needs the installed sign-off command `signoff` and the tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

- `make ci` is the test command of every landing. It runs the model and
  script tests, the sign-off command's function checks with mutants and
  coverage for 1.0, 1.1, 2.0 and 3.1 (the run at 0.8333 ns serves 2.0 and
  3.0, which share their RTL) and with the bench alone for 1.3, the
  lockstep runs of 2.0 against 1.3 and of 3.1 against 2.0, the gating
  check of 3.1, and the flows of 1.0, 2.0, 3.0 and 3.1 through global
  placement with their equivalence checks, the project's own floorplan,
  band, bump and spare checks and the early sign-off runs.
- `make signoff` rebuilds release 1.0 from the RTL to GDS, then 1.1, 1.2
  and 1.3 as stages on the database before each, and 2.0, 3.0 and 3.1 as
  bases of their own. On the 3.1 build it runs the project's checks
  (lockstep, gating, changed-line mutants, band, views and their
  comparison with 3.0, power split beside 3.0), and the whole sign-off run
  of `signoff/mantella_fmu_low_power.toml`, which passes only on SIGNOFF
  PASS.
- `make signoff-all` does the same and also signs off releases 1.0 to 3.0
  with their own configurations, and runs the testbenches of 1.0, 1.1 and
  1.3 at 0.9375, 0.8333 and 1.25 ns. It prunes each sign-off folder to its
  report and timing once that release's exit criteria are judged.

Both sign-off targets run outside CI. A `make signoff-all` of the seven
configurations took 3 h 40 min on 6 and 8 threads and reached 28.3 GB of
build space at its peak (run r25), so it needs about 32 GB free. `make all`
runs the flow alone and `make bench` the testbench.

## Open

- The power recovery by downsizing changed no cell in 3.1: the tool took
  its changes back after the tree and after the routed repair, and the
  second was taken out because it left two routed nets without parasitics
  (run r24). The power goal is met without it.
- Sign-off's hold at FF of 3.1 is +5.9 ps on the SRAM write data inputs,
  where the flow reads up to 4.2 ps more; its limit is 0 ps (run r24).
- The flow's hold at FF of release 2.0, +6.4 ps on one array path, misses
  the specification's 7 ps ECO margin. The 2.0 layout stays as released
  (Mantella-FMU Design Specification, Section 17.10).
- The GDS of 1.0 to 3.0 carries the dates of its writing, so two builds
  differ in those bytes alone. 3.1 writes none.
- A 3.0 or 3.1 instance and a 2.0 instance cannot abut in one array
  (integration notes, Section 12).
- Three mutants of 1.0, two changed-line mutants of 2.0 and three of 3.1
  survive, each argued equivalent in `signoff/pending` or in the mutant
  list of its release.
- Power and IR drop rest on abstract SRAM models, and the SRAM cells of the
  GDS are placeholders for the memories' own layout. No dynamic drop
  analysis was run.
