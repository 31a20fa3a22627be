// ============================================================================
// txu_fill.sv : fill buffer, credits, issue hold and fill write
// ============================================================================

module txu_fill (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          fill_valid,
  input  logic [511:0]  fill_data,
  input  logic [8:0]    fill_id,
  output logic          fill_credit,

  output logic          issue_hold,

  output logic          fill_write,
  output logic [7:0]    fill_index,
  output logic          fill_bank_half,
  output logic [511:0]  fill_line,

  output logic [8:0]    head_id,
  input  logic          head_pending,
  output logic          tag_read,
  output logic          replay_enable,
  input  logic          replay_more,
  input  logic          replay_near_full,

  output logic          empty
);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // One fill at a time: hold issue, wait one more edge for the partition to
  // see the hold, read copy 0, merge, write both copies and the banks, then
  // replay. The merge cycle keeps stage 2 empty in the write cycle.

  logic head_valid;
  logic state_wait;
  logic state_merge;
  logic idle;
  logic hold_seen;
  logic drop;

  assign idle = ~(state_wait | tag_read | state_merge | fill_write | replay_enable);
  assign drop = idle & head_valid & ~head_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_wait    <= 1'b0;
      tag_read      <= 1'b0;
      state_merge   <= 1'b0;
      fill_write    <= 1'b0;
      replay_enable <= 1'b0;
      issue_hold    <= 1'b0;
      hold_seen     <= 1'b0;
    end else begin
      state_wait    <= (idle & head_valid & head_pending) | (state_wait & ~hold_seen);
      tag_read      <= state_wait & hold_seen;
      state_merge   <= tag_read;
      fill_write    <= state_merge;
      replay_enable <= fill_write | (replay_enable & replay_more);
      issue_hold    <= ~idle | (head_valid & head_pending) | replay_near_full;
      hold_seen     <= issue_hold;
    end
  end

  // ==========================================================================
  // Fill buffer
  // ==========================================================================

  // Entry 0 is the head and feeds the banks straight from its flip-flops.
  // Entry 1 moves up when the head is freed.

  logic         next_valid;
  logic         pop;
  logic         load_head;
  logic         load_next;
  logic         head_clk;
  logic         next_clk;
  logic [8:0]   next_id;
  logic [511:0] next_line;

  assign pop       = drop | fill_write;
  assign load_head = (pop & (next_valid | fill_valid)) | (~head_valid & fill_valid);
  assign load_next = fill_valid & (pop ? next_valid : head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= load_head | (head_valid & ~pop);
      next_valid <= load_next | (next_valid & ~pop);
    end
  end

  txu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  txu_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load_next | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n)
      head_id <= '0;
    else
      head_id <= (pop & next_valid) ? next_id : fill_id;
  end

  always_ff @(posedge head_clk) begin
    fill_line <= (pop & next_valid) ? next_line : fill_data;
  end

  always_ff @(posedge next_clk) begin
    if (!rst_n)
      next_id <= '0;
    else
      next_id <= fill_id;
  end

  always_ff @(posedge next_clk) begin
    next_line <= fill_data;
  end

  // The checks judge the state only once the core reset has acted: before
  // that the registers hold whatever they powered up with. The flag feeds
  // nothing but the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // The L1 sends a fill only under a credit
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      assert (!(fill_valid && head_valid && next_valid && !pop));
  end

  assign empty          = idle & ~head_valid & ~next_valid;
  assign fill_index     = {head_id[8:3], head_id[1:0]};
  assign fill_bank_half = head_id[2];

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Two credits are owed when reset ends, and one more for every freed entry
  logic [1:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= 2'd2;
      fill_credit <= 1'b0;
    end else begin
      owed        <= owed - {1'b0, owed != 2'd0} + {1'b0, pop};
      fill_credit <= owed != 2'd0;
    end
  end

endmodule
