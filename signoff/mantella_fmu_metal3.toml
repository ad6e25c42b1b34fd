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
[frozen]
start  = "build/flow/final/mantella_fmu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
# The gates of the read-data multiplexer, whose function the change widens
# by DIST_MAX, replaced by new ones (flow/eco1/removed.py lists them).
except = [
    "_35959_", "_35962_", "_35968_", "_35976_", "_35997_", "_35998_", "_35999_", "_36019_",
    "_36020_", "_36021_", "_36022_", "_36024_", "_36025_", "_36026_", "_36029_", "_36030_",
    "_36031_", "_36032_", "_36033_", "_36034_", "_36035_", "_36037_", "_36038_", "_36039_",
    "_36040_", "_36041_", "_36042_", "_36043_", "_36045_", "_36046_", "_36047_", "_36048_",
    "_36049_", "_36050_", "_36051_", "_36053_", "_36054_", "_36055_", "_36056_", "_36057_",
    "_36058_", "_36059_", "_36061_", "_36062_", "_36063_", "_36065_", "_36068_", "_36069_",
    "_36070_", "_36072_", "_36073_", "_36074_", "_36076_", "_36077_",
]
reason = "release 1.1 is an ECO on the routed database of release 1.0, whose abstract, pin order and cell places the chip has taken"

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
# Twice the change's estimate, derived in the run record of the ECO.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 536

[[goal]]
figure = "cells_removed"
max    = 92

[[goal]]
figure = "nets_rerouted"
max    = 1072
