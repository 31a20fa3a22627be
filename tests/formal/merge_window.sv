// ============================================================================
// merge_window.sv : merger windows obey the group size rule
// ============================================================================

module merge_window
  import window_rule::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         in_valid,
  input logic [15:0]  in_fetch,
  input logic [623:0] in_line,
  input logic [47:0]  in_word,
  input logic [15:0]  in_half,
  input logic [127:0] in_weight,
  input logic         in_last,
  input logic         win_ready
);

  logic         in_ready;
  logic         win_valid;
  logic [15:0]  win_fetch_valid;
  logic [63:0]  win_slot_group;
  logic [63:0]  win_slot_size;
  logic [4:0]   win_group_count;
  logic [623:0] win_line;
  logic [47:0]  win_word;
  logic [127:0] win_weight;
  logic [15:0]  win_half;
  logic [15:0]  win_alloc_fetch;
  logic         win_last;
  logic         busy;

  txu_merge merge (.*);

  function automatic int pair_index(input int a, input int b);
    return (a < b) ? a * 16 - (a * (a + 1)) / 2 + (b - a - 1)
                   : b * 16 - (b * (b + 1)) / 2 + (a - b - 1);
  endfunction

  // Stored line compares are transitive through slot 6, and leaders are
  // fetches
  logic compare_sound;

  always_comb begin
    compare_sound = (merge.compare_fetch_leader_q & ~merge.compare_fetch_q) == 16'd0;
    for (int b = 0; b < 16; b++) begin
      for (int c = b + 1; c < 16; c++) begin
        if (b != 6 && c != 6) begin
          logic ab, bc, ac;
          ab = merge.compare_line_q[pair_index(6, b)];
          bc = merge.compare_line_q[pair_index(b, c)];
          ac = merge.compare_line_q[pair_index(6, c)];
          if ((ab && bc && !ac) || (ab && ac && !bc) || (bc && ac && !ab))
            compare_sound = 1'b0;
        end
      end
    end
  end

  // Compares of the arriving quad
  logic load_sound;

  always_comb begin
    load_sound = (merge.fetch_leader & ~in_fetch) == 16'd0;
    for (int b = 0; b < 16; b++) begin
      for (int c = b + 1; c < 16; c++) begin
        if (b != 6 && c != 6) begin
          logic ab, bc, ac;
          ab = merge.same_line[pair_index(6, b)];
          bc = merge.same_line[pair_index(b, c)];
          ac = merge.same_line[pair_index(6, c)];
          if ((ab && bc && !ac) || (ab && ac && !bc) || (bc && ac && !ab))
            load_sound = 1'b0;
        end
      end
    end
  end

  // Outranking groups of slots t and 6 alike but for each other
  function automatic logic ranks_alike(input logic [14:0] of_t, input logic [14:0] of_6,
                                       input int t);
    ranks_alike = of_t[(6 < t) ? 6 : 5] == 1'b0 && of_6[(t < 6) ? t : t - 1] == 1'b0;
    for (int u = 0; u < 16; u++) begin
      if (u != t && u != 6 && of_t[(u < t) ? u : u - 1] != of_6[(u < 6) ? u : u - 1])
        ranks_alike = 1'b0;
    end
  endfunction

  // Compare stage facts
  logic [15:0] partner_alike;
  logic        partner_found;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      partner_alike[t] = 1'b1;
      if (t != 6 && compare_sound && merge.compare_fetch_q[6] && merge.compare_fetch_q[t] &&
          merge.compare_line_q[pair_index(t, 6)])
        partner_alike[t] = merge.group_size[t] == merge.group_size[6] &&
                           ranks_alike(merge.outranked[t], merge.outranked[6], t);
    end
    partner_found = 1'b0;
    for (int t = 0; t < 16; t++) begin
      if (t != 6)
        partner_found = partner_found |
                        (merge.compare_fetch_leader_q[t] & merge.compare_line_q[pair_index(t, 6)]);
    end
    if (!(compare_sound && merge.compare_fetch_leader_q[6] && merge.compare_fetch_q[6] &&
          merge.group_size[6][1]))
      partner_found = 1'b1;
  end

  // Rank stage fact
  logic [15:0] rank_alike;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      rank_alike[t] = 1'b1;
      if (t != 6 && ranks_alike(merge.rank_outranked_q[t], merge.rank_outranked_q[6], t))
        rank_alike[t] = win_slot_group[4*t +: 4] == win_slot_group[4*6 +: 4];
    end
  end

  // Parts of the proof. All but the last hold for any input and register
  // value, so the last one assumes them.
`ifdef STEP_LOAD
  always_comb assert (load_sound);
`elsif STEP_PARTNER
  always_comb assert (partner_alike[`PARTNER]);
`elsif STEP_FOUND
  always_comb assert (partner_found);
`elsif STEP_RANK
  always_comb assert (rank_alike[`PARTNER]);
`else
  always_comb begin
    assume (load_sound);
    assume (partner_alike == 16'hffff);
    assume (partner_found);
    assume (rank_alike == 16'hffff);
  end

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

  // Line compares of slot 6 beside the rank stage. Only the assertions read
  // them, so a wrong copy can fail the proof but never pass it.
  logic [15:0] rank_line_6;

  always_ff @(posedge clk) begin
    if (merge.rank_enable || scan_en) begin
      for (int t = 0; t < 16; t++)
        rank_line_6[t] <= (t == 6) ? 1'b1 : merge.compare_line_q[pair_index(t, 6)];
    end
  end

  // Rank stage in the terms of the compare stage facts
  logic rank_sound;

  always_comb begin
    logic found;
    rank_sound = (merge.rank_fetch_leader_q & ~merge.rank_fetch_q) == 16'd0;
    found = 1'b0;
    for (int t = 0; t < 16; t++) begin
      if (t != 6) begin
        if (merge.rank_fetch_q[6] && merge.rank_fetch_q[t] && rank_line_6[t] &&
            !(merge.rank_size_q[t] == merge.rank_size_q[6] &&
              ranks_alike(merge.rank_outranked_q[t], merge.rank_outranked_q[6], t)))
          rank_sound = 1'b0;
        found = found | (merge.rank_fetch_leader_q[t] & rank_line_6[t]);
      end
    end
    if (merge.rank_fetch_leader_q[6] && merge.rank_fetch_q[6] && merge.rank_size_q[6][1] && !found)
      rank_sound = 1'b0;
  end

  // Guarantee and its strengthening
  always_comb begin
    if (first)
      assert (!seen);
    if (!first && (win_valid || seen)) begin
      assert (rank_sound);
      assert (paired(win_fetch_valid, win_slot_group, win_slot_size, 6));
    end
    if (!first && (merge.compare_valid_q || merge.rank_valid_q || seen))
      assert (compare_sound);
  end
`endif

endmodule
