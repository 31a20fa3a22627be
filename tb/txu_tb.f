// ============================================================================
// txu_tb.f : testbench source list, from the repository root
// ============================================================================
+incdir+tb
tb/txu_tb_ref.sv
tb/txu_tb_l1.sv
tb/txu_tb_axi.sv
tb/txu_tb.sv
