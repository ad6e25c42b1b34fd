# Mantella-FMU

Mantella-FMU is the guided keypoint-descriptor matcher of the surround-camera
localization processor, hardened as one flat ASAP7 macro (`mantella_fmu`) at
1.0667 GHz with eight SRAM macros. The chip carries four instances, one per
camera, abutted west to east on the landmark chain. Each frame the macro loads
up to 512 keypoints, gates up to 256 landmarks by a Mahalanobis test over the
grid cells under each gate, forms exact squared L2 distances on a 32-lane
array, applies the ratio test and sends only mutual-nearest pairs.

![Placed design](runs/images/r03_place.png)

The design is **not signed off**. It has reached global placement on a trial
outline. The clock tree, routing and the full sign-off run come next.

## Targets

The following table compares the specification's targets with the latest
measured results. Each figure names the run that produced it (see
[runs/runs.rst](runs/runs.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0667 GHz (937.5 ps) at SS, 5% OCV, 28 ps uncertainty | placed WNS +2.5 ps, ideal clocks, not routed | r03 |
| Placed cells | about 48,000 | 32,824 at L = 32 (30,292 at L = 16) | r03, r01 |
| Throughput | at most 66 lane-cycles a candidate | 65.82 (sustained workload) | r03 |
| Utilization | 53% on a 2:1 outline | 52.2% on the trial outline of 276.48 x 138.24 um | r03 |
| SLVT share | at most 32% of cells | 7.4% | r03 |
| Chain pin twins | every chain pin matches its twin | 133 pairs, 0 mismatched (placed DEF) | r03 |
| Hold, clock insertion and skew | hold at SS and FF, 350 ps, 80 ps | not built yet | |
| Static IR drop | 3% per rail | not run yet | |
| Liberty models within 10 ps of STA | every port path | not built yet | |
| Sign-off | SIGNOFF PASS | not run on a routed design | |

Every figure above comes from commit `9df11d3` or later, as the run records
say. The open items are listed in `signoff/pending` and `tb/pending`.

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
