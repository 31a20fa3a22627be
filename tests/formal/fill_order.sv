// ============================================================================
// fill_order.sv : fill buffer is busy around every fill write
// ============================================================================

module fill_order (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         fill_valid,
  input logic [511:0] fill_data,
  input logic [8:0]   fill_id,
  input logic         head_pending,
  input logic         replay_more,
  input logic         replay_near_full
);

  logic         fill_credit;
  logic         issue_hold;
  logic         fill_write;
  logic [7:0]   fill_index;
  logic         fill_bank_half;
  logic [511:0] fill_line;
  logic [8:0]   head_id;
  logic         tag_read;
  logic         replay_enable;
  logic         empty;

  txu_fill fill (.*);

  // Guarantee from any power-up state
  logic started = 1'b0;
  logic write_1;
  logic reset_1;
  logic empty_1;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    write_1 <= fill_write;
    reset_1 <= rst_n;
    empty_1 <= empty;
  end

  always_comb begin
    assert (!(fill_write && empty));
    if (started) begin
      assert (!(fill_write && empty_1));
      assert (!(write_1 && reset_1 && empty));
    end
  end

endmodule
