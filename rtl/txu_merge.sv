// ============================================================================
// txu_merge.sv : footprint merger, fetches and ranked line groups
// ============================================================================

module txu_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [15:0]   in_fetch,
  input  logic [623:0]  in_line,
  input  logic [47:0]   in_word,
  input  logic [15:0]   in_half,
  input  logic [127:0]  in_weight,
  input  logic          in_last,

  output logic          win_valid,
  input  logic          win_ready,
  output logic [15:0]   win_fetch_valid,
  output logic [63:0]   win_slot_group,
  output logic [63:0]   win_slot_size,
  output logic [4:0]    win_group_count,
  output logic [623:0]  win_line,
  output logic [47:0]   win_word,
  output logic [127:0]  win_weight,
  output logic [15:0]   win_half,
  output logic [15:0]   win_alloc_fetch,
  output logic          win_last,
  output logic          busy
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Index of the unordered slot pair {a, b} in the 120-bit pair vectors
  function automatic int pair_index(input int a, input int b);
    int low;
    int high;
    low  = (a < b) ? a : b;
    high = (a < b) ? b : a;
    return low * 16 - (low * (low + 1)) / 2 + (high - low - 1);
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [3:0][1:0] sum2;
    logic [1:0][2:0] sum4;
    for (int k = 0; k < 4; k++) begin
      sum2[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      sum4[k] = {1'b0, sum2[2*k]} + {1'b0, sum2[2*k+1]};
    end
    return {1'b0, sum4[0]} + {1'b0, sum4[1]};
  endfunction

  // Counts that cannot pass 15 keep four bits
  function automatic logic [3:0] count_narrow(input logic [15:0] bits);
    return count8(bits[7:0]) + count8(bits[15:8]);
  endfunction

  // --------------------------------------------------------------------------
  // Stage handshake
  // --------------------------------------------------------------------------

  logic compare_valid_q;
  logic rank_valid_q;
  logic compare_enable;
  logic rank_enable;

  assign rank_enable    = !rank_valid_q || win_ready;
  assign compare_enable = !compare_valid_q || rank_enable;
  assign in_ready       = compare_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      rank_valid_q    <= 1'b0;
    end else begin
      if (compare_enable) begin
        compare_valid_q <= in_valid;
      end
      if (rank_enable) begin
        rank_valid_q <= compare_valid_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: all-pairs compare, fetch and group leaders
  // --------------------------------------------------------------------------

  // One line compare per pair, shared by the fetch and the group computations
  logic [119:0]        same_line;
  logic [119:0]        same_word;
  logic [15:0]         fetch_leader;
  logic [15:0]         group_leader;

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      for (int b = a + 1; b < 16; b++) begin
        same_line[pair_index(a, b)] = in_line[39*a +: 39] == in_line[39*b +: 39];
        same_word[pair_index(a, b)] = in_word[3*a +: 3] == in_word[3*b +: 3];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic line_seen;
      logic fetch_seen;
      line_seen  = 1'b0;
      fetch_seen = 1'b0;
      for (int t = 0; t < s; t++) begin
        line_seen  = line_seen  | (in_fetch[t] & same_line[pair_index(t, s)]);
        fetch_seen = fetch_seen | (in_fetch[t] & same_line[pair_index(t, s)] & same_word[pair_index(t, s)]);
      end
      group_leader[s] = in_fetch[s] & !line_seen;
      fetch_leader[s] = in_fetch[s] & !fetch_seen;
    end
  end

  logic [119:0]        compare_line_q;
  logic [15:0]         compare_fetch_leader_q;
  logic [15:0]         compare_group_leader_q;
  logic [15:0]         compare_fetch_q;
  logic [623:0]        compare_lines_q;
  logic [47:0]         compare_words_q;
  logic [15:0]         compare_half_q;
  logic [127:0]        compare_weight_q;
  logic                compare_last_q;

  logic compare_clk;

  txu_clock_gate compare_gate (
    .clk         (clk),
    .enable      (compare_enable),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_line_q         <= same_line;
    compare_fetch_leader_q <= fetch_leader;
    compare_group_leader_q <= group_leader;
    compare_fetch_q        <= in_fetch;
    compare_lines_q        <= in_line;
    compare_words_q        <= in_word;
    compare_half_q         <= in_half;
    compare_weight_q       <= in_weight;
    compare_last_q         <= in_last;
  end

  // --------------------------------------------------------------------------
  // Stage 2: group sizes and pairwise order of groups
  // --------------------------------------------------------------------------

  // line_of[s][t] is set when slot t is fetched and on the line of slot s
  logic [15:0][15:0]   line_of;
  logic [15:0][3:0]    group_size;
  logic [15:0][14:0]   outranked;
  logic [4:0]          group_count;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int t = 0; t < 16; t++) begin
        if (s == t) begin
          line_of[s][t] = compare_fetch_q[t];
        end else begin
          line_of[s][t] = compare_fetch_q[t] & compare_line_q[pair_index(s, t)];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      group_size[s] = count_narrow(line_of[s] & compare_fetch_leader_q);
    end
  end

  // Group of leader t outranks the group of slot s: larger, or as large with
  // a lower first slot. No slot of the group of s at or below t means t comes
  // first, and t in the group of s is excluded by the same test.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic group_started;
      group_started = 1'b0;
      for (int t = 0; t < 16; t++) begin
        group_started = group_started | line_of[s][t];
        if (t != s) begin
          outranked[s][(t < s) ? t : t - 1] =
              compare_group_leader_q[t] & compare_fetch_q[s] & !line_of[s][t] &
              ((group_size[t] > group_size[s]) ||
               ((group_size[t] == group_size[s]) && !group_started));
        end
      end
    end
  end

  assign group_count = {1'b0, count8(compare_group_leader_q[7:0])} + {1'b0, count8(compare_group_leader_q[15:8])};

  logic [15:0][14:0]   rank_outranked_q;
  logic [15:0][3:0]    rank_size_q;
  logic [4:0]          rank_group_count_q;
  logic [15:0]         rank_fetch_leader_q;
  logic [15:0]         rank_fetch_q;
  logic [623:0]        rank_lines_q;
  logic [47:0]         rank_words_q;
  logic [15:0]         rank_half_q;
  logic [127:0]        rank_weight_q;
  logic                rank_last_q;

  logic rank_clk;

  txu_clock_gate rank_gate (
    .clk         (clk),
    .enable      (rank_enable),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank_outranked_q    <= outranked;
    rank_size_q         <= group_size;
    rank_group_count_q  <= group_count;
    rank_fetch_leader_q <= compare_fetch_leader_q;
    rank_fetch_q        <= compare_fetch_q;
    rank_lines_q        <= compare_lines_q;
    rank_words_q        <= compare_words_q;
    rank_half_q         <= compare_half_q;
    rank_weight_q       <= compare_weight_q;
    rank_last_q         <= compare_last_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: rank of each slot's group
  // --------------------------------------------------------------------------

  // The record leaves without a register of its own: the scheduler's window
  // slot loads it directly, which saves a 1,000-bit stage.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      win_slot_group[4*s +: 4] = count_narrow({1'b0, rank_outranked_q[s]});
      win_slot_size[4*s +: 4]  = rank_fetch_q[s] ? rank_size_q[s] : 4'd0;
    end
  end

  assign win_valid       = rank_valid_q;
  assign busy            = compare_valid_q || rank_valid_q;
  assign win_fetch_valid = rank_fetch_leader_q;
  assign win_group_count = rank_group_count_q;
  assign win_line        = rank_lines_q;
  assign win_word        = rank_words_q;
  assign win_weight      = rank_weight_q;
  assign win_half        = rank_half_q;
  assign win_alloc_fetch = rank_fetch_q;
  assign win_last        = rank_last_q;

endmodule
