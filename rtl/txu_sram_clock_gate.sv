// ============================================================================
// txu_sram_clock_gate.sv : clock gate cell wrapper for one SRAM macro
// ============================================================================

// The cell is sized for the 25 fF macro clock pin, which it drives alone.
module txu_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx4DC_ASAP7_75t_L u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
