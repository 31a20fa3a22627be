// ============================================================================
// bad_vt_share.v : netlist with too many SLVT cells
// ============================================================================
module bad_vt_leaf (input a, input b, output y);
  wire n0, n1;
  NAND2xp5_ASAP7_75t_SL u_nand_0 (.A(a), .B(b), .Y(n0));
  INVx1_ASAP7_75t_SL u_inv_0 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf_0 (.A(n1), .Y(y));
endmodule

module bad_vt_share (input a, input b, output y0, output y1);
  bad_vt_leaf u_leaf_0 (.a(a), .b(b), .y(y0));
  bad_vt_leaf u_leaf_1 (.a(b), .b(a), .y(y1));
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  DECAPx1_ASAP7_75t_L u_decap_0 ();
endmodule
