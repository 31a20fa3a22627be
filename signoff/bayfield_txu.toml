# ============================================================================
# bayfield_txu.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/bayfield_txu.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 6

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bumps at a 40 um pitch in x, checkered VDD and VSS, two rows over each SRAM
# row and two over the channel. Each 24 um pad is fed at three points along
# each M9 strap of its net that it covers (flow/top_bumps.tcl).
[power]
sources.VDD = [
  ["M9", 8.760, 4.000],
  ["M9", 8.760, 12.000],
  ["M9", 8.760, 20.000],
  ["M9", 88.760, 4.000],
  ["M9", 88.760, 12.000],
  ["M9", 88.760, 20.000],
  ["M9", 168.760, 4.000],
  ["M9", 168.760, 12.000],
  ["M9", 168.760, 20.000],
  ["M9", 248.760, 4.000],
  ["M9", 248.760, 12.000],
  ["M9", 248.760, 20.000],
  ["M9", 328.760, 4.000],
  ["M9", 328.760, 12.000],
  ["M9", 328.760, 20.000],
  ["M9", 48.760, 24.000],
  ["M9", 48.760, 32.000],
  ["M9", 48.760, 40.000],
  ["M9", 128.760, 24.000],
  ["M9", 128.760, 32.000],
  ["M9", 128.760, 40.000],
  ["M9", 208.760, 24.000],
  ["M9", 208.760, 32.000],
  ["M9", 208.760, 40.000],
  ["M9", 288.760, 24.000],
  ["M9", 288.760, 32.000],
  ["M9", 288.760, 40.000],
  ["M9", 368.760, 24.000],
  ["M9", 368.760, 32.000],
  ["M9", 368.760, 40.000],
  ["M9", 8.760, 69.500],
  ["M9", 8.760, 77.500],
  ["M9", 8.760, 85.500],
  ["M9", 88.760, 69.500],
  ["M9", 88.760, 77.500],
  ["M9", 88.760, 85.500],
  ["M9", 168.760, 69.500],
  ["M9", 168.760, 77.500],
  ["M9", 168.760, 85.500],
  ["M9", 248.760, 69.500],
  ["M9", 248.760, 77.500],
  ["M9", 248.760, 85.500],
  ["M9", 328.760, 69.500],
  ["M9", 328.760, 77.500],
  ["M9", 328.760, 85.500],
  ["M9", 48.760, 109.500],
  ["M9", 48.760, 117.500],
  ["M9", 48.760, 125.500],
  ["M9", 128.760, 109.500],
  ["M9", 128.760, 117.500],
  ["M9", 128.760, 125.500],
  ["M9", 208.760, 109.500],
  ["M9", 208.760, 117.500],
  ["M9", 208.760, 125.500],
  ["M9", 288.760, 109.500],
  ["M9", 288.760, 117.500],
  ["M9", 288.760, 125.500],
  ["M9", 368.760, 109.500],
  ["M9", 368.760, 117.500],
  ["M9", 368.760, 125.500],
  ["M9", 8.760, 155.500],
  ["M9", 8.760, 163.500],
  ["M9", 8.760, 171.500],
  ["M9", 88.760, 155.500],
  ["M9", 88.760, 163.500],
  ["M9", 88.760, 171.500],
  ["M9", 168.760, 155.500],
  ["M9", 168.760, 163.500],
  ["M9", 168.760, 171.500],
  ["M9", 248.760, 155.500],
  ["M9", 248.760, 163.500],
  ["M9", 248.760, 171.500],
  ["M9", 328.760, 155.500],
  ["M9", 328.760, 163.500],
  ["M9", 328.760, 171.500],
  ["M9", 48.760, 175.500],
  ["M9", 48.760, 183.500],
  ["M9", 48.760, 191.500],
  ["M9", 128.760, 175.500],
  ["M9", 128.760, 183.500],
  ["M9", 128.760, 191.500],
  ["M9", 208.760, 175.500],
  ["M9", 208.760, 183.500],
  ["M9", 208.760, 191.500],
  ["M9", 288.760, 175.500],
  ["M9", 288.760, 183.500],
  ["M9", 288.760, 191.500],
  ["M9", 368.760, 175.500],
  ["M9", 368.760, 183.500],
  ["M9", 368.760, 191.500]
]
sources.VSS = [
  ["M9", 46.160, 4.000],
  ["M9", 46.160, 12.000],
  ["M9", 46.160, 20.000],
  ["M9", 126.160, 4.000],
  ["M9", 126.160, 12.000],
  ["M9", 126.160, 20.000],
  ["M9", 206.160, 4.000],
  ["M9", 206.160, 12.000],
  ["M9", 206.160, 20.000],
  ["M9", 286.160, 4.000],
  ["M9", 286.160, 12.000],
  ["M9", 286.160, 20.000],
  ["M9", 366.160, 4.000],
  ["M9", 366.160, 12.000],
  ["M9", 366.160, 20.000],
  ["M9", 6.160, 24.000],
  ["M9", 6.160, 32.000],
  ["M9", 6.160, 40.000],
  ["M9", 86.160, 24.000],
  ["M9", 86.160, 32.000],
  ["M9", 86.160, 40.000],
  ["M9", 166.160, 24.000],
  ["M9", 166.160, 32.000],
  ["M9", 166.160, 40.000],
  ["M9", 246.160, 24.000],
  ["M9", 246.160, 32.000],
  ["M9", 246.160, 40.000],
  ["M9", 326.160, 24.000],
  ["M9", 326.160, 32.000],
  ["M9", 326.160, 40.000],
  ["M9", 46.160, 69.500],
  ["M9", 46.160, 77.500],
  ["M9", 46.160, 85.500],
  ["M9", 126.160, 69.500],
  ["M9", 126.160, 77.500],
  ["M9", 126.160, 85.500],
  ["M9", 206.160, 69.500],
  ["M9", 206.160, 77.500],
  ["M9", 206.160, 85.500],
  ["M9", 286.160, 69.500],
  ["M9", 286.160, 77.500],
  ["M9", 286.160, 85.500],
  ["M9", 366.160, 69.500],
  ["M9", 366.160, 77.500],
  ["M9", 366.160, 85.500],
  ["M9", 6.160, 109.500],
  ["M9", 6.160, 117.500],
  ["M9", 6.160, 125.500],
  ["M9", 86.160, 109.500],
  ["M9", 86.160, 117.500],
  ["M9", 86.160, 125.500],
  ["M9", 166.160, 109.500],
  ["M9", 166.160, 117.500],
  ["M9", 166.160, 125.500],
  ["M9", 246.160, 109.500],
  ["M9", 246.160, 117.500],
  ["M9", 246.160, 125.500],
  ["M9", 326.160, 109.500],
  ["M9", 326.160, 117.500],
  ["M9", 326.160, 125.500],
  ["M9", 46.160, 155.500],
  ["M9", 46.160, 163.500],
  ["M9", 46.160, 171.500],
  ["M9", 126.160, 155.500],
  ["M9", 126.160, 163.500],
  ["M9", 126.160, 171.500],
  ["M9", 206.160, 155.500],
  ["M9", 206.160, 163.500],
  ["M9", 206.160, 171.500],
  ["M9", 286.160, 155.500],
  ["M9", 286.160, 163.500],
  ["M9", 286.160, 171.500],
  ["M9", 366.160, 155.500],
  ["M9", 366.160, 163.500],
  ["M9", 366.160, 171.500],
  ["M9", 6.160, 175.500],
  ["M9", 6.160, 183.500],
  ["M9", 6.160, 191.500],
  ["M9", 86.160, 175.500],
  ["M9", 86.160, 183.500],
  ["M9", 86.160, 191.500],
  ["M9", 166.160, 175.500],
  ["M9", 166.160, 183.500],
  ["M9", 166.160, 191.500],
  ["M9", 246.160, 175.500],
  ["M9", 246.160, 183.500],
  ["M9", 246.160, 191.500],
  ["M9", 326.160, 175.500],
  ["M9", 326.160, 183.500],
  ["M9", 326.160, 191.500]
]
