// ============================================================================
// txu_sram_tag.sv : tag macro wrapper, 128 x 64
// ============================================================================

module txu_sram_tag (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The gate stays closed during shift, so no macro is clocked or written
  // while the chains move.
  logic gate_enable;
  logic macro_clk;

  assign gate_enable = clock_enable & ~scan_en;

  txu_sram_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // An access at an edge that the gate blocks would be lost without a trace,
  // so every bench run fails on it. Unknown values before reset are not
  // judged.
  always_ff @(posedge clk) begin
    if (scan_en === 1'b0)
      assert (!(enable === 1'b1 && clock_enable !== 1'b1));
  end

endmodule
