# ============================================================================
# bayfield_txu_rev_b.toml : sign-off configuration of revision B's top
# ============================================================================
# Revision B's sources are made by 'make rev-b' from rtl/ and the ECO
# patches. Its layout is the base's with the ECOs applied, so only the
# function groups are run from here.
include = "signoff/bayfield_txu.limits.toml"
design = "designs/bayfield_txu_rev_b.json"
related_clocks = [["clk", "axi_clk"]]
patience = 6

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bayfield_txu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bayfield_txu.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Resets and scan
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, released through two-flop synchronizers"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells are swapped in after the floorplan and stitched after global placement"
