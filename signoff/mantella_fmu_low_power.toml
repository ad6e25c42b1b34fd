# ============================================================================
# mantella_fmu_low_power.toml
# Sign-off configuration of the low-power release
# ============================================================================

include = ["signoff/mantella_fmu_low_power.limits.toml", "signoff/mantella_fmu_compact.bumps.toml"]
design  = "build/lowpower/src/design.json"
patience = 3

# Release 3.1 has the grade's RTL with register clock gates, in the outline,
# pins and bump map of 3.0. Its routed build stands under build/lowpower/flow.
[vars]
flow   = "build/lowpower/flow"
layout = "$flow/final/mantella_fmu"

[files]
synth = "$flow/synth/mantella_fmu.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ---------------------------------------------------------------- frozen interface
# Release 3.1 is a drop-in for a 3.0 array, so its outline, ports, pins and
# pin order are those of the routed 3.0 layout. Everything inside may change.
[frozen]
start  = "build/compact/flow/final/mantella_fmu.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 replaces release 3.0 in its four-instance array, whose abutment, bumps and top-level wiring stay as they are"

# ---------------------------------------------------------------- released views
# The LEF and the Liberty models of release 3.1, as committed, against those
# that make lowpower-views has just built.
[[rebuilt]]
committed = "views/3.1/*.lef"
built     = "build/lowpower/views/*.lef"

[[rebuilt]]
committed = "views/3.1/*.lib"
built     = "build/lowpower/views/*.lib"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/grade1200/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade1200/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = [
    "res_data[22]", "res_data[23]", "res_data[24]", "res_data[25]", "res_data[26]", "res_data[27]",
    "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]", "res_data[41]", "res_data[42]",
    "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]", "res_data[56]",
    "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]",
]
reason = "reserved fields of the result record, which read as zero in pair records and terminators alike"

[[allow]]
what   = "unread_input"
names  = [
    "htrans[0]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
    "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "no register is wider than 22 bits, and a sequential transfer is taken like a non-sequential one"

# ---------------------------------------------------------------- crossings
# The master leaves its own reset after hresetn rises and is idle until then,
# so the capture flag's input is low on both sides of the release.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_bridge.address_valid"]
reason = "the address-phase capture flag is cleared by the raw fabric reset, so that an access in the release window is held and performed; its other input is idle while hresetn changes"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "both resets are outside pins, asserted asynchronously and released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.reg_req", "u_ctrl.reg_ack", "u_ctrl.irq_source"]
reason = "request and acknowledge of the four-phase register handshake, and the registered interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.reg_addr", "u_bridge.reg_write", "u_bridge.reg_wdata", "u_ctrl.reg_rdata"]
reason = "held stable from before the request rises until after the acknowledge falls, and sampled only behind the synchronized request or acknowledge"

# ---------------------------------------------------------------- review runs
# Directed runs for rows 50 and 51 of the design review, with expected
# results from the model.
[[extra_bench]]
top      = "mantella_fmu_review_tb"
files    = ["tests/mantella_fmu_review_tb.sv"]
plusargs = ["+test=kp_toggle", "+test=back_to_back", "+test=gate_carry"]
