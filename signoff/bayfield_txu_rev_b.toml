# ============================================================================
# bayfield_txu_rev_b.toml : sign-off configuration of revision B's top
# ============================================================================
# Revision B's sources are made by 'make rev-b' from rtl/ and the ECO
# patches, and its layout by 'make final-top-rev-b': revision A's routed
# top with revision B's partition views and GDS.
include = "signoff/bayfield_txu.limits.toml"
design = "designs/bayfield_txu_rev_b.json"
related_clocks = [["clk", "axi_clk"]]
patience = 6

[files]
synth = "build/bayfield_txu/synth/bayfield_txu.v"
def   = "build/bayfield_txu_rev_b/final/final.def"
gds   = "build/bayfield_txu_rev_b/final/final.gds"

# ----------------------------------------------------------------------------
# Top layout, unchanged from revision A
# ----------------------------------------------------------------------------
# There is no [frozen] table: the final DEF of revision B's top is the same
# file as revision A's, which 'make final-top-rev-b' checks byte for byte,
# and the sign-off command refuses a start equal to the final layout.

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
name   = "txu_front"
lef    = "build/txu_front_rev_b/abstract/txu_front.lef"
gds    = "build/txu_front_rev_b/final/final.gds"
lib    = { slow = "build/txu_front_rev_b/abstract/txu_front_slow.lib", typical = "build/txu_front_rev_b/abstract/txu_front_typ.lib", fast = "build/txu_front_rev_b/abstract/txu_front_fast.lib" }
report = "build/signoff/txu_front_rev_b/report.json"

# ----------------------------------------------------------------------------
# Resets and scan
# ----------------------------------------------------------------------------
# The AXI slave refuses accesses from the rst_n port itself, ahead of the
# synchronizer, so that an access in progress at the first edge with the
# reset low ends with SLVERR. The assertion from the port is timed in a
# single axi_clk cycle within the port's budget, and the port's release
# cannot move that logic, because the synchronizer's output still holds the
# refusal then. The command does not verify this structure; make
# reset-async asserts the refusal at every axi_clk edge with rst_n low and
# the synchronizer's output low whenever the port rises.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_axi.*"]
modes  = ["func"]
reason = "the AXI slave's refusal from the rst_n port: its assertion is timed within the port's budget, and its release is held by the synchronized reset"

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
# Bumps of 24 um on a 40 um square pitch, 10 columns by 5 rows, checkered
# VDD and VSS. Each pad is fed at three points along each M9 strap of its
# net that it covers. The lists below are written by flow/top_bumps.tcl
# (reports/bumps.toml of the top's final stage) and copied here.
[power]
sources.VDD = [
  ["M9", 21.160, 9.740],
  ["M9", 21.160, 17.740],
  ["M9", 21.160, 25.740],
  ["M9", 11.160, 9.740],
  ["M9", 11.160, 17.740],
  ["M9", 11.160, 25.740],
  ["M9", 101.160, 9.740],
  ["M9", 101.160, 17.740],
  ["M9", 101.160, 25.740],
  ["M9", 91.160, 9.740],
  ["M9", 91.160, 17.740],
  ["M9", 91.160, 25.740],
  ["M9", 81.160, 9.740],
  ["M9", 81.160, 17.740],
  ["M9", 81.160, 25.740],
  ["M9", 181.160, 9.740],
  ["M9", 181.160, 17.740],
  ["M9", 181.160, 25.740],
  ["M9", 171.160, 9.740],
  ["M9", 171.160, 17.740],
  ["M9", 171.160, 25.740],
  ["M9", 161.160, 9.740],
  ["M9", 161.160, 17.740],
  ["M9", 161.160, 25.740],
  ["M9", 261.160, 9.740],
  ["M9", 261.160, 17.740],
  ["M9", 261.160, 25.740],
  ["M9", 251.160, 9.740],
  ["M9", 251.160, 17.740],
  ["M9", 251.160, 25.740],
  ["M9", 241.160, 9.740],
  ["M9", 241.160, 17.740],
  ["M9", 241.160, 25.740],
  ["M9", 341.160, 9.740],
  ["M9", 341.160, 17.740],
  ["M9", 341.160, 25.740],
  ["M9", 331.160, 9.740],
  ["M9", 331.160, 17.740],
  ["M9", 331.160, 25.740],
  ["M9", 321.160, 9.740],
  ["M9", 321.160, 17.740],
  ["M9", 321.160, 25.740],
  ["M9", 61.160, 49.740],
  ["M9", 61.160, 57.740],
  ["M9", 61.160, 65.740],
  ["M9", 51.160, 49.740],
  ["M9", 51.160, 57.740],
  ["M9", 51.160, 65.740],
  ["M9", 41.160, 49.740],
  ["M9", 41.160, 57.740],
  ["M9", 41.160, 65.740],
  ["M9", 141.160, 49.740],
  ["M9", 141.160, 57.740],
  ["M9", 141.160, 65.740],
  ["M9", 131.160, 49.740],
  ["M9", 131.160, 57.740],
  ["M9", 131.160, 65.740],
  ["M9", 121.160, 49.740],
  ["M9", 121.160, 57.740],
  ["M9", 121.160, 65.740],
  ["M9", 221.160, 49.740],
  ["M9", 221.160, 57.740],
  ["M9", 221.160, 65.740],
  ["M9", 211.160, 49.740],
  ["M9", 211.160, 57.740],
  ["M9", 211.160, 65.740],
  ["M9", 201.160, 49.740],
  ["M9", 201.160, 57.740],
  ["M9", 201.160, 65.740],
  ["M9", 301.160, 49.740],
  ["M9", 301.160, 57.740],
  ["M9", 301.160, 65.740],
  ["M9", 291.160, 49.740],
  ["M9", 291.160, 57.740],
  ["M9", 291.160, 65.740],
  ["M9", 281.160, 49.740],
  ["M9", 281.160, 57.740],
  ["M9", 281.160, 65.740],
  ["M9", 381.160, 49.740],
  ["M9", 381.160, 57.740],
  ["M9", 381.160, 65.740],
  ["M9", 371.160, 49.740],
  ["M9", 371.160, 57.740],
  ["M9", 371.160, 65.740],
  ["M9", 361.160, 49.740],
  ["M9", 361.160, 57.740],
  ["M9", 361.160, 65.740],
  ["M9", 21.160, 89.740],
  ["M9", 21.160, 97.740],
  ["M9", 21.160, 105.740],
  ["M9", 11.160, 89.740],
  ["M9", 11.160, 97.740],
  ["M9", 11.160, 105.740],
  ["M9", 101.160, 89.740],
  ["M9", 101.160, 97.740],
  ["M9", 101.160, 105.740],
  ["M9", 91.160, 89.740],
  ["M9", 91.160, 97.740],
  ["M9", 91.160, 105.740],
  ["M9", 81.160, 89.740],
  ["M9", 81.160, 97.740],
  ["M9", 81.160, 105.740],
  ["M9", 181.160, 89.740],
  ["M9", 181.160, 97.740],
  ["M9", 181.160, 105.740],
  ["M9", 171.160, 89.740],
  ["M9", 171.160, 97.740],
  ["M9", 171.160, 105.740],
  ["M9", 161.160, 89.740],
  ["M9", 161.160, 97.740],
  ["M9", 161.160, 105.740],
  ["M9", 261.160, 89.740],
  ["M9", 261.160, 97.740],
  ["M9", 261.160, 105.740],
  ["M9", 251.160, 89.740],
  ["M9", 251.160, 97.740],
  ["M9", 251.160, 105.740],
  ["M9", 241.160, 89.740],
  ["M9", 241.160, 97.740],
  ["M9", 241.160, 105.740],
  ["M9", 341.160, 89.740],
  ["M9", 341.160, 97.740],
  ["M9", 341.160, 105.740],
  ["M9", 331.160, 89.740],
  ["M9", 331.160, 97.740],
  ["M9", 331.160, 105.740],
  ["M9", 321.160, 89.740],
  ["M9", 321.160, 97.740],
  ["M9", 321.160, 105.740],
  ["M9", 61.160, 129.740],
  ["M9", 61.160, 137.740],
  ["M9", 61.160, 145.740],
  ["M9", 51.160, 129.740],
  ["M9", 51.160, 137.740],
  ["M9", 51.160, 145.740],
  ["M9", 41.160, 129.740],
  ["M9", 41.160, 137.740],
  ["M9", 41.160, 145.740],
  ["M9", 141.160, 129.740],
  ["M9", 141.160, 137.740],
  ["M9", 141.160, 145.740],
  ["M9", 131.160, 129.740],
  ["M9", 131.160, 137.740],
  ["M9", 131.160, 145.740],
  ["M9", 121.160, 129.740],
  ["M9", 121.160, 137.740],
  ["M9", 121.160, 145.740],
  ["M9", 221.160, 129.740],
  ["M9", 221.160, 137.740],
  ["M9", 221.160, 145.740],
  ["M9", 211.160, 129.740],
  ["M9", 211.160, 137.740],
  ["M9", 211.160, 145.740],
  ["M9", 201.160, 129.740],
  ["M9", 201.160, 137.740],
  ["M9", 201.160, 145.740],
  ["M9", 301.160, 129.740],
  ["M9", 301.160, 137.740],
  ["M9", 301.160, 145.740],
  ["M9", 291.160, 129.740],
  ["M9", 291.160, 137.740],
  ["M9", 291.160, 145.740],
  ["M9", 281.160, 129.740],
  ["M9", 281.160, 137.740],
  ["M9", 281.160, 145.740],
  ["M9", 381.160, 129.740],
  ["M9", 381.160, 137.740],
  ["M9", 381.160, 145.740],
  ["M9", 371.160, 129.740],
  ["M9", 371.160, 137.740],
  ["M9", 371.160, 145.740],
  ["M9", 361.160, 129.740],
  ["M9", 361.160, 137.740],
  ["M9", 361.160, 145.740],
  ["M9", 21.160, 169.740],
  ["M9", 21.160, 177.740],
  ["M9", 21.160, 185.740],
  ["M9", 11.160, 169.740],
  ["M9", 11.160, 177.740],
  ["M9", 11.160, 185.740],
  ["M9", 101.160, 169.740],
  ["M9", 101.160, 177.740],
  ["M9", 101.160, 185.740],
  ["M9", 91.160, 169.740],
  ["M9", 91.160, 177.740],
  ["M9", 91.160, 185.740],
  ["M9", 81.160, 169.740],
  ["M9", 81.160, 177.740],
  ["M9", 81.160, 185.740],
  ["M9", 181.160, 169.740],
  ["M9", 181.160, 177.740],
  ["M9", 181.160, 185.740],
  ["M9", 171.160, 169.740],
  ["M9", 171.160, 177.740],
  ["M9", 171.160, 185.740],
  ["M9", 161.160, 169.740],
  ["M9", 161.160, 177.740],
  ["M9", 161.160, 185.740],
  ["M9", 261.160, 169.740],
  ["M9", 261.160, 177.740],
  ["M9", 261.160, 185.740],
  ["M9", 251.160, 169.740],
  ["M9", 251.160, 177.740],
  ["M9", 251.160, 185.740],
  ["M9", 241.160, 169.740],
  ["M9", 241.160, 177.740],
  ["M9", 241.160, 185.740],
  ["M9", 341.160, 169.740],
  ["M9", 341.160, 177.740],
  ["M9", 341.160, 185.740],
  ["M9", 331.160, 169.740],
  ["M9", 331.160, 177.740],
  ["M9", 331.160, 185.740],
  ["M9", 321.160, 169.740],
  ["M9", 321.160, 177.740],
  ["M9", 321.160, 185.740]
]
sources.VSS = [
  ["M9", 66.160, 9.740],
  ["M9", 66.160, 17.740],
  ["M9", 66.160, 25.740],
  ["M9", 56.160, 9.740],
  ["M9", 56.160, 17.740],
  ["M9", 56.160, 25.740],
  ["M9", 46.160, 9.740],
  ["M9", 46.160, 17.740],
  ["M9", 46.160, 25.740],
  ["M9", 146.160, 9.740],
  ["M9", 146.160, 17.740],
  ["M9", 146.160, 25.740],
  ["M9", 136.160, 9.740],
  ["M9", 136.160, 17.740],
  ["M9", 136.160, 25.740],
  ["M9", 126.160, 9.740],
  ["M9", 126.160, 17.740],
  ["M9", 126.160, 25.740],
  ["M9", 226.160, 9.740],
  ["M9", 226.160, 17.740],
  ["M9", 226.160, 25.740],
  ["M9", 216.160, 9.740],
  ["M9", 216.160, 17.740],
  ["M9", 216.160, 25.740],
  ["M9", 206.160, 9.740],
  ["M9", 206.160, 17.740],
  ["M9", 206.160, 25.740],
  ["M9", 306.160, 9.740],
  ["M9", 306.160, 17.740],
  ["M9", 306.160, 25.740],
  ["M9", 296.160, 9.740],
  ["M9", 296.160, 17.740],
  ["M9", 296.160, 25.740],
  ["M9", 286.160, 9.740],
  ["M9", 286.160, 17.740],
  ["M9", 286.160, 25.740],
  ["M9", 376.160, 9.740],
  ["M9", 376.160, 17.740],
  ["M9", 376.160, 25.740],
  ["M9", 366.160, 9.740],
  ["M9", 366.160, 17.740],
  ["M9", 366.160, 25.740],
  ["M9", 26.160, 49.740],
  ["M9", 26.160, 57.740],
  ["M9", 26.160, 65.740],
  ["M9", 16.160, 49.740],
  ["M9", 16.160, 57.740],
  ["M9", 16.160, 65.740],
  ["M9", 6.160, 49.740],
  ["M9", 6.160, 57.740],
  ["M9", 6.160, 65.740],
  ["M9", 106.160, 49.740],
  ["M9", 106.160, 57.740],
  ["M9", 106.160, 65.740],
  ["M9", 96.160, 49.740],
  ["M9", 96.160, 57.740],
  ["M9", 96.160, 65.740],
  ["M9", 86.160, 49.740],
  ["M9", 86.160, 57.740],
  ["M9", 86.160, 65.740],
  ["M9", 186.160, 49.740],
  ["M9", 186.160, 57.740],
  ["M9", 186.160, 65.740],
  ["M9", 176.160, 49.740],
  ["M9", 176.160, 57.740],
  ["M9", 176.160, 65.740],
  ["M9", 166.160, 49.740],
  ["M9", 166.160, 57.740],
  ["M9", 166.160, 65.740],
  ["M9", 266.160, 49.740],
  ["M9", 266.160, 57.740],
  ["M9", 266.160, 65.740],
  ["M9", 256.160, 49.740],
  ["M9", 256.160, 57.740],
  ["M9", 256.160, 65.740],
  ["M9", 246.160, 49.740],
  ["M9", 246.160, 57.740],
  ["M9", 246.160, 65.740],
  ["M9", 346.160, 49.740],
  ["M9", 346.160, 57.740],
  ["M9", 346.160, 65.740],
  ["M9", 336.160, 49.740],
  ["M9", 336.160, 57.740],
  ["M9", 336.160, 65.740],
  ["M9", 326.160, 49.740],
  ["M9", 326.160, 57.740],
  ["M9", 326.160, 65.740],
  ["M9", 66.160, 89.740],
  ["M9", 66.160, 97.740],
  ["M9", 66.160, 105.740],
  ["M9", 56.160, 89.740],
  ["M9", 56.160, 97.740],
  ["M9", 56.160, 105.740],
  ["M9", 46.160, 89.740],
  ["M9", 46.160, 97.740],
  ["M9", 46.160, 105.740],
  ["M9", 146.160, 89.740],
  ["M9", 146.160, 97.740],
  ["M9", 146.160, 105.740],
  ["M9", 136.160, 89.740],
  ["M9", 136.160, 97.740],
  ["M9", 136.160, 105.740],
  ["M9", 126.160, 89.740],
  ["M9", 126.160, 97.740],
  ["M9", 126.160, 105.740],
  ["M9", 226.160, 89.740],
  ["M9", 226.160, 97.740],
  ["M9", 226.160, 105.740],
  ["M9", 216.160, 89.740],
  ["M9", 216.160, 97.740],
  ["M9", 216.160, 105.740],
  ["M9", 206.160, 89.740],
  ["M9", 206.160, 97.740],
  ["M9", 206.160, 105.740],
  ["M9", 306.160, 89.740],
  ["M9", 306.160, 97.740],
  ["M9", 306.160, 105.740],
  ["M9", 296.160, 89.740],
  ["M9", 296.160, 97.740],
  ["M9", 296.160, 105.740],
  ["M9", 286.160, 89.740],
  ["M9", 286.160, 97.740],
  ["M9", 286.160, 105.740],
  ["M9", 376.160, 89.740],
  ["M9", 376.160, 97.740],
  ["M9", 376.160, 105.740],
  ["M9", 366.160, 89.740],
  ["M9", 366.160, 97.740],
  ["M9", 366.160, 105.740],
  ["M9", 26.160, 129.740],
  ["M9", 26.160, 137.740],
  ["M9", 26.160, 145.740],
  ["M9", 16.160, 129.740],
  ["M9", 16.160, 137.740],
  ["M9", 16.160, 145.740],
  ["M9", 6.160, 129.740],
  ["M9", 6.160, 137.740],
  ["M9", 6.160, 145.740],
  ["M9", 106.160, 129.740],
  ["M9", 106.160, 137.740],
  ["M9", 106.160, 145.740],
  ["M9", 96.160, 129.740],
  ["M9", 96.160, 137.740],
  ["M9", 96.160, 145.740],
  ["M9", 86.160, 129.740],
  ["M9", 86.160, 137.740],
  ["M9", 86.160, 145.740],
  ["M9", 186.160, 129.740],
  ["M9", 186.160, 137.740],
  ["M9", 186.160, 145.740],
  ["M9", 176.160, 129.740],
  ["M9", 176.160, 137.740],
  ["M9", 176.160, 145.740],
  ["M9", 166.160, 129.740],
  ["M9", 166.160, 137.740],
  ["M9", 166.160, 145.740],
  ["M9", 266.160, 129.740],
  ["M9", 266.160, 137.740],
  ["M9", 266.160, 145.740],
  ["M9", 256.160, 129.740],
  ["M9", 256.160, 137.740],
  ["M9", 256.160, 145.740],
  ["M9", 246.160, 129.740],
  ["M9", 246.160, 137.740],
  ["M9", 246.160, 145.740],
  ["M9", 346.160, 129.740],
  ["M9", 346.160, 137.740],
  ["M9", 346.160, 145.740],
  ["M9", 336.160, 129.740],
  ["M9", 336.160, 137.740],
  ["M9", 336.160, 145.740],
  ["M9", 326.160, 129.740],
  ["M9", 326.160, 137.740],
  ["M9", 326.160, 145.740],
  ["M9", 66.160, 169.740],
  ["M9", 66.160, 177.740],
  ["M9", 66.160, 185.740],
  ["M9", 56.160, 169.740],
  ["M9", 56.160, 177.740],
  ["M9", 56.160, 185.740],
  ["M9", 46.160, 169.740],
  ["M9", 46.160, 177.740],
  ["M9", 46.160, 185.740],
  ["M9", 146.160, 169.740],
  ["M9", 146.160, 177.740],
  ["M9", 146.160, 185.740],
  ["M9", 136.160, 169.740],
  ["M9", 136.160, 177.740],
  ["M9", 136.160, 185.740],
  ["M9", 126.160, 169.740],
  ["M9", 126.160, 177.740],
  ["M9", 126.160, 185.740],
  ["M9", 226.160, 169.740],
  ["M9", 226.160, 177.740],
  ["M9", 226.160, 185.740],
  ["M9", 216.160, 169.740],
  ["M9", 216.160, 177.740],
  ["M9", 216.160, 185.740],
  ["M9", 206.160, 169.740],
  ["M9", 206.160, 177.740],
  ["M9", 206.160, 185.740],
  ["M9", 306.160, 169.740],
  ["M9", 306.160, 177.740],
  ["M9", 306.160, 185.740],
  ["M9", 296.160, 169.740],
  ["M9", 296.160, 177.740],
  ["M9", 296.160, 185.740],
  ["M9", 286.160, 169.740],
  ["M9", 286.160, 177.740],
  ["M9", 286.160, 185.740],
  ["M9", 376.160, 169.740],
  ["M9", 376.160, 177.740],
  ["M9", 376.160, 185.740],
  ["M9", 366.160, 169.740],
  ["M9", 366.160, 177.740],
  ["M9", 366.160, 185.740]
]
