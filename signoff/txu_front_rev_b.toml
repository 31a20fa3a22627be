# ============================================================================
# txu_front_rev_b.toml : sign-off configuration of the revision B partition
# ============================================================================
# ECO 2 (age override) on the partition after ECO 1, which gives revision
# B. The sources are made by 'make rev-b' and the layout by 'make eco2-front'.
include = "signoff/txu_front.limits.toml"
design = "designs/txu_front_rev_b.json"
patience = 2

[files]
synth = "build/rev_b/txu_front/synth/txu_front.v"
def   = "build/txu_front_rev_b/final/final.def"
gds   = "build/txu_front_rev_b/final/final.gds"

# ----------------------------------------------------------------------------
# Frozen against the ECO 1 layout
# ----------------------------------------------------------------------------
# The three age flops are new sinks of existing clock leaf nets, which the
# clock tree check counts as a change.
[frozen]
start  = "build/txu_front_eco1/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_sched.age_q*"]
reason = "ECO 2 adds the three age flops on existing clock leaf nets"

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

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's
# ----------------------------------------------------------------------------
# Every partition port is registered inside the partition, so the top adds
# one wire segment (taken as 50 ps) to each budget that the top's limits give.
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
