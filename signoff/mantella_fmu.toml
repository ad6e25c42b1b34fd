# ============================================================================
# mantella_fmu.toml
# Sign-off configuration of the flat macro
# ============================================================================

include = "signoff/mantella_fmu.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/mantella_fmu.v"
def   = "build/flow/final/mantella_fmu.def"
gds   = "build/flow/final/mantella_fmu.gds"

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
