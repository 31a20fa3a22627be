# ============================================================================
# bayfield_txu.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/bayfield_txu.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 3

[files]
synth = "build/bayfield_txu/synth/bayfield_txu.v"
def   = "build/bayfield_txu/final/final.def"
gds   = "build/bayfield_txu/final/final.gds"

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
# Macros and the hardened partition
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "txu_front"
lef  = "build/txu_front/abstract/txu_front.lef"
gds  = "build/txu_front/final/final.gds"
lib  = { slow = "build/txu_front/abstract/txu_front_slow.lib", typical = "build/txu_front/abstract/txu_front_typ.lib", fast = "build/txu_front/abstract/txu_front_fast.lib" }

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
