// ============================================================================
// sched_miter.sv : scheduler against its next-group size mutant
// ============================================================================

module sched_miter
  import window_rule::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         win_valid,
  input logic [15:0]  win_fetch_valid,
  input logic [63:0]  win_slot_group,
  input logic [63:0]  win_slot_size,
  input logic [4:0]   win_group_count,
  input logic [623:0] win_line,
  input logic [47:0]  win_word,
  input logic [127:0] win_weight,
  input logic [15:0]  win_half,
  input logic [15:0]  win_alloc_fetch,
  input logic         win_last,
  input logic         issue_hold,
  input logic         entry_free
);

  // Outputs of each copy
  typedef struct packed {
    logic         win_ready;
    logic         issue_valid;
    logic [1:0]   issue_lookup_valid;
    logic [77:0]  issue_line;
    logic [7:0]   issue_entry;
    logic [7:0]   issue_lane_valid;
    logic [7:0]   issue_lane_lookup;
    logic [23:0]  issue_lane_word;
    logic [127:0] issue_lane_slots;
    logic         alloc_valid;
    logic [3:0]   alloc_entry;
    logic [127:0] alloc_weight;
    logic [15:0]  alloc_half;
    logic [15:0]  alloc_fetch;
    logic         alloc_last;
    logic         busy;
  } sched_out_t;

  sched_out_t gold_out;
  sched_out_t gate_out;

  txu_sched gold (
    .clk, .rst_n, .scan_en, .win_valid, .win_fetch_valid, .win_slot_group, .win_slot_size,
    .win_group_count, .win_line, .win_word, .win_weight, .win_half, .win_alloc_fetch, .win_last,
    .issue_hold, .entry_free,
    .win_ready          (gold_out.win_ready),
    .issue_valid        (gold_out.issue_valid),
    .issue_lookup_valid (gold_out.issue_lookup_valid),
    .issue_line         (gold_out.issue_line),
    .issue_entry        (gold_out.issue_entry),
    .issue_lane_valid   (gold_out.issue_lane_valid),
    .issue_lane_lookup  (gold_out.issue_lane_lookup),
    .issue_lane_word    (gold_out.issue_lane_word),
    .issue_lane_slots   (gold_out.issue_lane_slots),
    .alloc_valid        (gold_out.alloc_valid),
    .alloc_entry        (gold_out.alloc_entry),
    .alloc_weight       (gold_out.alloc_weight),
    .alloc_half         (gold_out.alloc_half),
    .alloc_fetch        (gold_out.alloc_fetch),
    .alloc_last         (gold_out.alloc_last),
    .busy               (gold_out.busy)
  );

  txu_sched_mutant gate (
    .clk, .rst_n, .scan_en, .win_valid, .win_fetch_valid, .win_slot_group, .win_slot_size,
    .win_group_count, .win_line, .win_word, .win_weight, .win_half, .win_alloc_fetch, .win_last,
    .issue_hold, .entry_free,
    .win_ready          (gate_out.win_ready),
    .issue_valid        (gate_out.issue_valid),
    .issue_lookup_valid (gate_out.issue_lookup_valid),
    .issue_line         (gate_out.issue_line),
    .issue_entry        (gate_out.issue_entry),
    .issue_lane_valid   (gate_out.issue_lane_valid),
    .issue_lane_lookup  (gate_out.issue_lane_lookup),
    .issue_lane_word    (gate_out.issue_lane_word),
    .issue_lane_slots   (gate_out.issue_lane_slots),
    .alloc_valid        (gate_out.alloc_valid),
    .alloc_entry        (gate_out.alloc_entry),
    .alloc_weight       (gate_out.alloc_weight),
    .alloc_half         (gate_out.alloc_half),
    .alloc_fetch        (gate_out.alloc_fetch),
    .alloc_last         (gate_out.alloc_last),
    .busy               (gate_out.busy)
  );

  // Reset in the first cycle
  logic first = 1'b1;
  logic seen  = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!first && win_valid)
      seen <= 1'b1;
  end

  always_comb begin
    if (first)
      assume (!rst_n);
  end

  // Merger guarantee, proved by the window task
  always_comb begin
    if (!first && (win_valid || seen))
      assume (paired(win_fetch_valid, win_slot_group, win_slot_size, 6));
  end

  // Equivalence and its strengthening
  always_comb begin
    assert (gold_out == gate_out);
    if (first)
      assert (!seen);
    if (!first) begin
      assert (!gold.pending_q[1] || gold.occupied_q[1]);
      assert (!gold.occupied_q[1] || seen);
      assert (!gold.occupied_q[1] || paired(gold.leader_q[1], gold.group_q[1], gold.size_q[1], 6));
    end
  end

endmodule
