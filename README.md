# Mantella-FMU

Mantella-FMU is the guided keypoint-descriptor matcher of the surround-camera
localization processor, hardened as one flat ASAP7 macro (`mantella_fmu`) at
1.0667 GHz with eight SRAM macros. The chip carries four instances, one per
camera, abutted west to east on the landmark chain. Each frame the macro loads
up to 512 keypoints, gates up to 256 landmarks by a Mahalanobis test over the
grid cells under each gate, forms exact squared L2 distances on a 32-lane
array, applies the ratio test and sends only mutual-nearest pairs.

![Routed design](runs/images/r07_final.png)

The design is **not signed off**. The RTL is frozen and the outline fixed at
279.18 x 139.59 um. The latest whole sign-off run (r07) ends in SIGNOFF OPEN
with one open check, drc, whose 128 M4 spacing markers all lie inside the
kit's SRAM abstracts, between a signal pin and the same macro's supply rail.
That item is listed in `signoff/pending` as a fault of the check, with the
project's own script `flow/check_abstract_markers.py` standing in for it.

## Targets

The following table compares the specification's targets with the latest
measured results. Each figure names the run that produced it (see
[runs/runs.rst](runs/runs.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0667 GHz (937.5 ps), setup at SS with 5% OCV and 28 ps uncertainty | +36.9 ps routed, sign-off STA | r07 |
| Hold | at SS and FF | +21.6 ps at SS, +2.46 ps at FF | r07 |
| Scan shift mode | 100 MHz | setup +320 ps, hold as functional | r07 |
| Clock insertion and skew | at most 350 ps and 80 ps at SS | 229 to 278 ps, 49 ps, registers and SRAM pins | r07 |
| Placed cells | about 48,000 | **40,441** routed at L = 32 (33,126 before the tree) | r07 |
| Throughput | at most 66 lane-cycles a candidate | 65.82 (sustained workload) | r07 |
| Outline | 2:1 at 53% utilization, fixed at RTL freeze | 279.18 x 139.59 um, 53.0% routed | r07 |
| SLVT share | at most 32% of cells | 5.4% | r07 |
| Static IR drop | 3% per rail, bump to cell | 2.36%, fed at a 40 um bump array (estimate) | r07 |
| DRC and LVS | clean | **128 M4 spacing markers inside the SRAM abstracts**, LVS passes | r07 |
| Chain pin twins | every chain pin matches its twin | 133 pairs, 0 mismatched | r07 |
| Liberty models within 10 ps of STA | every port path at SS, TT and FF | within 0.5 ps (672 ports) | r07 |
| Chain paths between abutted instances | setup at SS, hold at SS and FF, with the models | setup +351 ps, hold +144 / +68 ps | r07 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, drc open | r07 |

The figures of r07 come from commit `bbc288d`, as its record says. Figures at
the SRAM pins rest on abstract models with a typical view only and are
estimates. The open items are listed in `signoff/pending`.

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
routed views and then the whole sign-off run, which passes only on SIGNOFF
PASS. It runs outside CI and took about 13 minutes on a clean checkout (r07).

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
