# Mantella-FMU

Mantella-FMU is the guided keypoint-descriptor matcher of the surround-camera
localization processor, hardened as one flat ASAP7 macro (`mantella_fmu`) at
1.0667 GHz with eight SRAM macros. The chip carries four instances, one per
camera, abutted west to east on the landmark chain. Each frame the macro loads
up to 512 keypoints, gates up to 256 landmarks by a Mahalanobis test over the
grid cells under each gate, forms exact squared L2 distances on a 32-lane
array, applies the ratio test and sends only mutual-nearest pairs.

![Routed design](runs/images/r09_route.png)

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
1.0 (record r10).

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

The following table compares the specification's targets with the release's
measured results, all from run r10 (see [runs/runs.rst](runs/runs.rst)).
Figures at the SRAM pins rest on abstract models with a typical view only and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0667 GHz (937.5 ps), setup at SS with 5% OCV and 28 ps uncertainty | +30.3 ps, sign-off STA | r10 |
| Hold | at SS and FF | +18.7 ps at SS, +3.80 ps at FF | r10 |
| Scan shift mode | 100 MHz | setup +325.9 ps, hold as functional | r10 |
| Clock insertion and skew | at most 350 ps and 80 ps at SS | 219.3 to 260.7 ps, 41.4 ps, registers and SRAM pins | r10 |
| Placed cells | about 48,000 first estimate, corrected to the measured count (L = 32 is the largest lane count, and nothing is added) | **34,819** routed (29,990 synthesized) | r10 |
| Throughput | at most 66 lane-cycles a candidate | 65.82 (sustained workload) | r10 |
| Outline | 2:1 at 53% utilization, fixed at RTL freeze | 279.18 x 139.59 um (38,970.7 um2), 51.8% routed | r10 |
| SLVT share | at most 32% of cells | 6.2% | r10 |
| Static IR drop | 3% per rail, the macro's share (specification, Section 10) | 2.36%, fed at a 40 um bump array (estimate) | r10 |
| DRC and LVS | clean | clean, SRAM cells as placeholders | r10 |
| Power | workload at TT | 50.5 mW (estimate, SRAM power assumed) | r10 |
| Chain pin twins | every chain pin matches its twin | 133 pairs, 0 mismatched | r10 |
| Liberty models within 10 ps of STA | every port path at SS, TT and FF | within 0.72 ps, functional and shift models | r10 |
| Chain paths between abutted instances | setup at SS, hold at SS and FF, with the models | setup +350 ps, hold +134 / +64 ps | r10 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, also with the release bars | r10 |

## Use

The project needs the installed sign-off command `signoff` and the tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. `make ci` is the test command. It runs the model tests, the
check that the case files match their generator, the sign-off command's
function checks (lock, design, bench, mutants and coverage), the flow through
global placement with the equivalence check, the floorplan check, the
four-state reset check, the scan shift check, the chain twin check on two
abutted copies of the LEF, and the early sign-off run on the placed DEF.
`make all` runs the flow alone, and `make bench` the testbench in Verilator.
`make signoff` rebuilds the layout from the RTL to GDS with the ECO, writes
the hand-off views (`make handoff`), runs the project's own checks on the
routed views, the whole sign-off run, which passes only on SIGNOFF PASS, and
the hold, chain and exit-criteria reports of the same build. It runs outside
CI and took 21 minutes on a clean checkout (r10), and `make ci` about 7.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of the macro |
| `tb/` | testbench and simulation models of the macros and the clock gate |
| `model/` | bit-exact reference model |
| `tests/` | model tests, case generator and generated case files |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, pin, power grid, placement and scan scripts |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
