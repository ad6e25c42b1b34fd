# Mantella-FMU

Mantella-FMU is the guided keypoint-descriptor matcher of the surround-camera
localization processor, hardened as one flat ASAP7 macro (`mantella_fmu`) at
1.0667 GHz with eight SRAM macros. The chip carries four instances, one per
camera, abutted west to east on the landmark chain. Each frame the macro loads
up to 512 keypoints, gates up to 256 landmarks by a Mahalanobis test over the
grid cells under each gate, forms exact squared L2 distances on a 32-lane
array, applies the ratio test and sends only mutual-nearest pairs.

![Placed design](runs/images/r03_place.png)

The design is **not signed off**. It reaches GDS on a trial outline, and
the first whole sign-off run (r05) ends in SIGNOFF OPEN only with the items
of `signoff/pending` failing: SRAM pin spacing on M4, a 1 ps hold miss at FF,
the reset recovery in scan shift mode and the slew of the test enable.

## Targets

The following table compares the specification's targets with the latest
measured results. Each figure names the run that produced it (see
[runs/runs.rst](runs/runs.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0667 GHz (937.5 ps), setup at SS with 5% OCV and 28 ps uncertainty | +38.8 ps routed, sign-off STA | r05 |
| Hold | at SS and FF | +13.9 ps at SS, **-1.05 ps at FF** (2 endpoints) | r05 |
| Scan shift mode | 100 MHz | **reset recovery -2.33 ns** (constraint form) | r05 |
| Clock insertion and skew | at most 350 ps and 80 ps at SS | 228 to 282 ps, 53 ps, registers and SRAM pins | r04 |
| Placed cells | about 48,000 | 40,074 routed at L = 32 (32,824 before the tree) | r04 |
| Throughput | at most 66 lane-cycles a candidate | 65.82 (sustained workload) | r03 |
| Utilization | 53% on a 2:1 outline | 53.9% on the trial outline of 276.48 x 138.24 um | r05 |
| SLVT share | at most 32% of cells | 4.5% | r04 |
| Static IR drop | 3% per rail | 1.18%, fed at the M9 pins, not at bumps (estimate) | r05 |
| DRC and LVS | clean | **116 M4 spacing markers**, LVS passes | r05 |
| Chain pin twins | every chain pin matches its twin | 133 pairs, 0 mismatched (placed LEF) | r03 |
| Liberty models within 10 ps of STA | every port path | not built yet | |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, then OPEN with the listed items | r05 |

Every figure above comes from commit `9df11d3` or later, as the run records
say. Figures at the SRAM pins rest on abstract models with a typical view
only and are estimates. The open items are listed in `signoff/pending` and `tb/pending`.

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
