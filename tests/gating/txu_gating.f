// ============================================================================
// txu_gating.f : gating bench sources, from the repository root
// ============================================================================
+incdir+tb
tb/txu_tb_ref.sv
tb/txu_tb_l1.sv
tb/txu_tb_axi.sv
tests/gating/txu_gating_pkg.sv
tests/gating/txu_gating_monitor.sv
tests/gating/txu_gating_tb.sv
