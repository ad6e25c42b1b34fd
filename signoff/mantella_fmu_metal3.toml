# ============================================================================
# mantella_fmu_metal3.toml
# Sign-off configuration of release 1.3, metal-only on 1.2
# ============================================================================

include = ["signoff/mantella_fmu.limits.toml", "signoff/mantella_fmu.bumps.toml"]
design  = "build/metal3/src/design.json"
patience = 3

# The synthesized 1.3 RTL is the reference of the equivalence check.
[files]
synth = "build/metal3/flow/synth/mantella_fmu.v"
def   = "build/metal3/flow/final/mantella_fmu.def"
gds   = "build/metal3/flow/final/mantella_fmu.gds"

# ---------------------------------------------------------------- frozen release
# Release 1.3 is a metal-only change of the routed release 1.2. Its cells,
# fill and decap stand where 1.2 has them, and only the wires and vias of
# the nets that the fix rewires change. The fix reroutes each of those nets
# whole on M2 to M7, so the layers that keep their shapes are those that
# hold only the power grid: M8 and M9 with the vias V7 and V8 below them.
[frozen]
start  = "build/base2/flow/final/mantella_fmu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.3 may change only the metal of the routed release 1.2, whose base layers the chip has frozen; M8 and M9 with V7 and V8 carry only the power grid, which the fix does not touch"

# ---------------------------------------------------------------- released views
# The LEF and the Liberty models of release 1.3, as committed, against those
# that make metal3-views has just built.
[[rebuilt]]
committed = "views/1.3/*.lef"
built     = "build/metal3/views/*.lef"

[[rebuilt]]
committed = "views/1.3/*.lib"
built     = "build/metal3/views/*.lib"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

# ---------------------------------------------------------------- change bounds
# A metal-only change adds, removes, moves and resizes no cell. The bound on
# rerouted nets is twice the estimate of the specification, Section 16.4.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 54
