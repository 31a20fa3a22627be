// ============================================================================
// txu_reset_sync.sv : two-flop active-low reset synchronizer
// ============================================================================

module txu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic first_stage;

  // Both edges of rst_n are sampled, so assertion also takes two cycles
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    rst_n_sync  <= first_stage;
  end

endmodule
