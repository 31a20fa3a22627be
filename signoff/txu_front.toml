# ============================================================================
# txu_front.toml : sign-off configuration of the front-end partition
# ============================================================================
include = "signoff/txu_front.limits.toml"
design = "designs/txu_front.json"
patience = 2

[files]
synth = "build/txu_front/synth/netlist.v"
def   = "build/txu_front/final/final.def"
gds   = "build/txu_front/final/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/txu_front.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txu_front.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros seen by the partition bench
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells are swapped in after the floorplan and stitched after global placement"
