// ============================================================================
// txu_sched.sv : tap scheduler select-and-retire loop
// ============================================================================

module txu_sched (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          win_valid,
  output logic          win_ready,
  input  logic [15:0]   win_fetch_valid,
  input  logic [63:0]   win_slot_group,
  input  logic [63:0]   win_slot_size,
  input  logic [4:0]    win_group_count,
  input  logic [623:0]  win_line,
  input  logic [47:0]   win_word,
  input  logic [127:0]  win_weight,
  input  logic [15:0]   win_half,
  input  logic [15:0]   win_alloc_fetch,
  input  logic          win_last,

  input  logic          issue_hold,
  input  logic          entry_free,

  output logic          issue_valid,
  output logic [1:0]    issue_lookup_valid,
  output logic [77:0]   issue_line,
  output logic [7:0]    issue_entry,
  output logic [7:0]    issue_lane_valid,
  output logic [7:0]    issue_lane_lookup,
  output logic [23:0]   issue_lane_word,
  output logic [127:0]  issue_lane_slots,

  output logic          alloc_valid,
  output logic [3:0]    alloc_entry,
  output logic [127:0]  alloc_weight,
  output logic [15:0]   alloc_half,
  output logic [15:0]   alloc_fetch,
  output logic          alloc_last,

  output logic          busy
);

  localparam int WINDOWS = 4;
  localparam int ENTRIES = 16;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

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

  // Number of set bits below each position, modulo 8. A group holds at most
  // eight fetches, so the count of every set bit is exact. The prefix is
  // taken over the vector shifted up by one, which avoids a subtraction.
  function automatic logic [15:0][2:0] count_below(input logic [15:0] bits);
    logic [15:0][2:0] sum;
    sum[0] = 3'd0;
    for (int s = 1; s < 16; s++) begin
      sum[s] = {2'd0, bits[s - 1]};
    end
    for (int step = 1; step < 16; step = step * 2) begin
      for (int s = 15; s >= step; s--) begin
        sum[s] = sum[s] + sum[s - step];
      end
    end
    return sum;
  endfunction

  function automatic logic [7:0] word_select(input logic [2:0] word);
    return 8'd1 << word;
  endfunction

  // Lowest set bit, one-hot
  function automatic logic [15:0] first16(input logic [15:0] bits);
    return bits & ~(bits - 16'd1);
  endfunction

  // --------------------------------------------------------------------------
  // Registered inputs
  // --------------------------------------------------------------------------

  logic hold_q;
  logic entry_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q       <= 1'b0;
      entry_free_q <= 1'b0;
    end else begin
      hold_q       <= issue_hold;
      entry_free_q <= entry_free;
    end
  end

  // --------------------------------------------------------------------------
  // Window slots
  // --------------------------------------------------------------------------

  // Static record, loaded at admission
  logic [WINDOWS-1:0][623:0]      line_q;
  logic [WINDOWS-1:0][15:0][2:0]  word_q;
  logic [WINDOWS-1:0][15:0]       leader_q;
  logic [WINDOWS-1:0][15:0][3:0]  group_q;
  logic [WINDOWS-1:0][15:0][3:0]  size_q;
  logic [WINDOWS-1:0][4:0]        group_count_q;
  logic [WINDOWS-1:0][127:0]      weight_q;
  logic [WINDOWS-1:0][15:0]       half_q;
  logic [WINDOWS-1:0][15:0]       fetch_q;
  logic [WINDOWS-1:0]             last_q;

  // Slot and entry state
  logic [WINDOWS-1:0]             occupied_q;
  logic [WINDOWS-1:0]             has_entry_q;
  logic [WINDOWS-1:0][3:0]        entry_q;
  logic [WINDOWS-1:0][WINDOWS-1:0] older_q;
  logic [WINDOWS-1:0]             alloc_go_q;
  logic [4:0]                     free_count_q;
  logic [3:0]                     next_entry_q;

  // Loop state. Only the head group of a window can be partly issued: every
  // group before it is empty and every group after it is untouched.
  logic [WINDOWS-1:0]             pending_q;
  logic [WINDOWS-1:0][3:0]        head_q;
  logic [WINDOWS-1:0][3:0]        head_size_q;
  logic [WINDOWS-1:0][3:0]        head_count_q;
  logic [WINDOWS-1:0][15:0]       head_fetch_q;

  // Select register
  logic [1:0]                     select_valid_q;
  logic [1:0][WINDOWS-1:0]        select_window_q;
  logic [1:0][3:0]                select_group_q;
  logic [1:0][15:0]               select_fetch_q;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  logic [WINDOWS-1:0] free_slot;
  logic [WINDOWS-1:0] admit;
  logic               admit_any;

  assign free_slot = ~occupied_q;
  assign win_ready = |free_slot;
  assign admit_any = win_valid & win_ready;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < WINDOWS; i++) begin
      admit[i] = admit_any & free_slot[i] & !taken;
      taken    = taken | free_slot[i];
    end
  end

  // First group of the arriving window
  logic [15:0] arrival_head_fetch;
  logic [3:0]  arrival_head_size;

  always_comb begin
    arrival_head_size = 4'd0;
    for (int s = 0; s < 16; s++) begin
      arrival_head_fetch[s] = win_fetch_valid[s] & (win_slot_group[4*s +: 4] == 4'd0);
      arrival_head_size     = arrival_head_size | (arrival_head_fetch[s] ? win_slot_size[4*s +: 4] : 4'd0);
    end
  end

  // Slot storage, clocked at admission only
  for (genvar i = 0; i < WINDOWS; i++) begin : slot
    logic slot_clk;

    txu_clock_gate gate (
      .clk         (clk),
      .enable      (admit[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [623:0]     line;
    logic [15:0][2:0] word;
    logic [15:0]      leader;
    logic [15:0][3:0] group;
    logic [15:0][3:0] size;
    logic [4:0]       group_count;
    logic [127:0]     weight;
    logic [15:0]      half;
    logic [15:0]      fetch;
    logic             last;

    always_ff @(posedge slot_clk) begin
      line        <= win_line;
      word        <= win_word;
      leader      <= win_fetch_valid;
      group       <= win_slot_group;
      size        <= win_slot_size;
      group_count <= win_group_count;
      weight      <= win_weight;
      half        <= win_half;
      fetch       <= win_alloc_fetch;
      last        <= win_last;
    end

    assign line_q[i]        = line;
    assign word_q[i]        = word;
    assign leader_q[i]      = leader;
    assign group_q[i]       = group;
    assign size_q[i]        = size;
    assign group_count_q[i] = group_count;
    assign weight_q[i]      = weight;
    assign half_q[i]        = half;
    assign fetch_q[i]       = fetch;
    assign last_q[i]        = last;
  end

  // --------------------------------------------------------------------------
  // Entry allocation
  // --------------------------------------------------------------------------

  // The allocation of a cycle is decided one cycle ahead from next state, so
  // eligibility reaches the select loop straight from flip-flops.
  logic                            alloc_any;
  logic [WINDOWS-1:0]              need_next;
  logic [WINDOWS-1:0][WINDOWS-1:0] older_next;
  logic [4:0]                      free_count_next;
  logic [WINDOWS-1:0]              alloc_go_next;

  assign alloc_any = |alloc_go_q;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      need_next[i] = (occupied_q[i] & !has_entry_q[i] & !alloc_go_q[i]) | admit[i];
      for (int j = 0; j < WINDOWS; j++) begin
        if (i == j) begin
          older_next[i][j] = 1'b0;
        end else if (admit[j]) begin
          older_next[i][j] = 1'b1;
        end else if (admit[i]) begin
          older_next[i][j] = 1'b0;
        end else begin
          older_next[i][j] = older_q[i][j];
        end
      end
    end
    free_count_next = free_count_q - {4'd0, alloc_any} + {4'd0, entry_free_q};
    for (int i = 0; i < WINDOWS; i++) begin
      logic older_need;
      older_need = 1'b0;
      for (int j = 0; j < WINDOWS; j++) begin
        older_need = older_need | (need_next[j] & older_next[j][i]);
      end
      alloc_go_next[i] = need_next[i] & !older_need & (free_count_next != 5'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Per-window view of the loop state
  // --------------------------------------------------------------------------

  // Everything here comes from registered state alone and is formed in
  // parallel with the select.
  logic [WINDOWS-1:0][4:0]        next1;
  logic [WINDOWS-1:0][4:0]        next2;
  logic [WINDOWS-1:0]             has_next1;
  logic [WINDOWS-1:0]             has_next2;
  logic [WINDOWS-1:0][15:0]       next1_fetch;
  logic [WINDOWS-1:0][15:0]       next2_fetch;
  logic [WINDOWS-1:0][3:0]        next1_size;
  logic [WINDOWS-1:0][3:0]        next2_size;
  logic [WINDOWS-1:0][15:0][2:0]  head_position;
  logic [WINDOWS-1:0][15:0][2:0]  next1_position;
  logic [WINDOWS-1:0][7:0]        head_words;
  logic [WINDOWS-1:0][7:0]        next1_words;
  logic [WINDOWS-1:0]             head_bank_half;
  logic [WINDOWS-1:0]             next1_bank_half;

  // Slots of each word, decoded once per window
  logic [WINDOWS-1:0][7:0][15:0]  word_slot;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      for (int w = 0; w < 8; w++) begin
        for (int s = 0; s < 16; s++) begin
          word_slot[i][w][s] = word_q[i][s] == 3'(w);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      logic [15:0] bank_half;
      next1[i]     = {1'b0, head_q[i]} + 5'd1;
      next2[i]     = {1'b0, head_q[i]} + 5'd2;
      has_next1[i] = next1[i] < group_count_q[i];
      has_next2[i] = next2[i] < group_count_q[i];
      next1_size[i] = 4'd0;
      next2_size[i] = 4'd0;
      for (int s = 0; s < 16; s++) begin
        next1_fetch[i][s] = leader_q[i][s] & has_next1[i] & (group_q[i][s] == next1[i][3:0]);
        next2_fetch[i][s] = leader_q[i][s] & has_next2[i] & (group_q[i][s] == next2[i][3:0]);
        next1_size[i]     = next1_size[i] | (next1_fetch[i][s] ? size_q[i][s] : 4'd0);
        next2_size[i]     = next2_size[i] | (next2_fetch[i][s] ? size_q[i][s] : 4'd0);
        bank_half[s]      = line_q[i][39*s];
      end
      for (int w = 0; w < 8; w++) begin
        head_words[i][w]  = |(head_fetch_q[i] & word_slot[i][w]);
        next1_words[i][w] = |(next1_fetch[i] & word_slot[i][w]);
      end
      head_bank_half[i]  = |(head_fetch_q[i] & bank_half);
      next1_bank_half[i] = |(next1_fetch[i] & bank_half);
      head_position[i]   = count_below(head_fetch_q[i]);
      next1_position[i]  = count_below(next1_fetch[i]);
    end
  end

  // Lookup 1 on the next group of the same window
  logic [WINDOWS-1:0][15:0] self_issue;
  logic [WINDOWS-1:0]       self_remain;
  logic [WINDOWS-1:0][3:0]  self_rest;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      logic       same_half;
      logic [7:0] overlap;
      logic [4:0] total;
      same_half = head_bank_half[i] == next1_bank_half[i];
      overlap   = head_words[i] & next1_words[i];
      total     = {1'b0, head_count_q[i]} + {1'b0, next1_size[i]};
      for (int s = 0; s < 16; s++) begin
        self_issue[i][s] = next1_fetch[i][s] &
            (same_half ? !(|(head_words[i] & word_select(word_q[i][s])))
                       : ({1'b0, next1_position[i][s]} < 4'd8 - head_count_q[i]));
      end
      self_remain[i] = same_half ? |overlap : (total > 5'd8);
      self_rest[i]   = same_half ? count8(overlap) : 4'(total - 5'd8);
    end
  end

  // What a lookup 1 on the other window's head leaves pending, for every
  // pair of windows. The result is symmetric and is formed once per pair.
  logic [WINDOWS-1:0][WINDOWS-1:0]      pair_remain;
  logic [WINDOWS-1:0][WINDOWS-1:0][3:0] pair_rest;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      for (int j = 0; j < WINDOWS; j++) begin
        logic       same_half;
        logic [7:0] overlap;
        logic [4:0] total;
        same_half = head_bank_half[i] == head_bank_half[j];
        overlap   = head_words[i] & head_words[j];
        total     = {1'b0, head_count_q[i]} + {1'b0, head_count_q[j]};
        if (j > i) begin
          pair_remain[i][j] = same_half ? |overlap : (total > 5'd8);
          pair_rest[i][j]   = same_half ? count8(overlap) : 4'(total - 5'd8);
        end else if (j < i) begin
          pair_remain[i][j] = pair_remain[j][i];
          pair_rest[i][j]   = pair_rest[j][i];
        end else begin
          pair_remain[i][j] = 1'b0;
          pair_rest[i][j]   = 4'd0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Select loop
  // --------------------------------------------------------------------------

  logic [WINDOWS-1:0] eligible;
  logic [WINDOWS-1:0] candidate;
  logic [WINDOWS-1:0] window_a;
  logic [WINDOWS-1:0] window_b;
  logic               b_wins;
  logic [WINDOWS-1:0] lookup0_window;
  logic               lookup0_has_next;
  logic [WINDOWS-1:0] lookup1_self;
  logic [WINDOWS-1:0] lookup1_other;

  assign eligible  = has_entry_q | alloc_go_q;
  assign candidate = eligible & pending_q & {WINDOWS{!hold_q}};

  // A is the oldest candidate, B the one with exactly one older candidate
  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      logic [WINDOWS-1:0] older_candidate;
      older_candidate = '0;
      for (int j = 0; j < WINDOWS; j++) begin
        older_candidate[j] = (j != i) & candidate[j] & older_q[j][i];
      end
      window_a[i] = candidate[i] & (older_candidate == '0);
      window_b[i] = candidate[i] & ($countones(older_candidate) == 1);
    end
  end

  // Size of a1 against size of b1, compared for every pair ahead of A and B
  logic [WINDOWS-1:0][WINDOWS-1:0] smaller;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      for (int j = 0; j < WINDOWS; j++) begin
        smaller[i][j] = (i != j) & (head_size_q[i] < head_size_q[j]);
      end
    end
  end

  always_comb begin
    b_wins = 1'b0;
    for (int i = 0; i < WINDOWS; i++) begin
      for (int j = 0; j < WINDOWS; j++) begin
        b_wins = b_wins | (window_a[i] & window_b[j] & smaller[i][j]);
      end
    end
  end

  assign lookup0_window   = b_wins ? window_b : window_a;
  assign lookup0_has_next = |(lookup0_window & has_next1);
  assign lookup1_self     = lookup0_window & has_next1;
  assign lookup1_other    = (window_a | window_b) & ~lookup0_window & {WINDOWS{!lookup0_has_next}};

  // Partner of each window: A for B and B for A, known before the size
  // compare.
  logic [WINDOWS-1:0][WINDOWS-1:0] partner;
  logic [WINDOWS-1:0][15:0]        other_issue;
  logic [WINDOWS-1:0]              other_remain;
  logic [WINDOWS-1:0][3:0]         other_rest;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      for (int j = 0; j < WINDOWS; j++) begin
        partner[i][j] = (window_a[i] & window_b[j]) | (window_b[i] & window_a[j]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      logic [7:0] partner_words;
      logic       partner_half;
      logic [3:0] partner_room;
      logic       same_half;
      partner_words   = 8'd0;
      partner_half    = 1'b0;
      partner_room    = 4'd0;
      other_remain[i] = 1'b0;
      other_rest[i]   = 4'd0;
      for (int j = 0; j < WINDOWS; j++) begin
        partner_words   = partner_words   | (partner[i][j] ? head_words[j] : 8'd0);
        partner_half    = partner_half    | (partner[i][j] & head_bank_half[j]);
        partner_room    = partner_room    | (partner[i][j] ? 4'd8 - head_count_q[j] : 4'd0);
        other_remain[i] = other_remain[i] | (partner[i][j] & pair_remain[i][j]);
        other_rest[i]   = other_rest[i]   | (partner[i][j] ? pair_rest[i][j] : 4'd0);
      end
      same_half = head_bank_half[i] == partner_half;
      for (int s = 0; s < 16; s++) begin
        other_issue[i][s] = head_fetch_q[i][s] &
            (same_half ? !(|(partner_words & word_select(word_q[i][s])))
                       : ({1'b0, head_position[i][s]} < partner_room));
      end
    end
  end

  // Next loop state
  logic [WINDOWS-1:0]       pending_next;
  logic [WINDOWS-1:0][3:0]  head_next;
  logic [WINDOWS-1:0][3:0]  head_size_next;
  logic [WINDOWS-1:0][3:0]  head_count_next;
  logic [WINDOWS-1:0][15:0] head_fetch_next;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      pending_next[i]    = pending_q[i];
      head_next[i]       = head_q[i];
      head_size_next[i]  = head_size_q[i];
      head_count_next[i] = head_count_q[i];
      head_fetch_next[i] = head_fetch_q[i];
      if (lookup1_self[i] && !self_remain[i]) begin
        pending_next[i]    = has_next2[i];
        head_next[i]       = next2[i][3:0];
        head_size_next[i]  = next2_size[i];
        head_count_next[i] = next2_size[i];
        head_fetch_next[i] = next2_fetch[i];
      end else if (lookup1_self[i]) begin
        pending_next[i]    = 1'b1;
        head_next[i]       = next1[i][3:0];
        head_size_next[i]  = next1_size[i];
        head_count_next[i] = self_rest[i];
        head_fetch_next[i] = next1_fetch[i] & ~self_issue[i];
      end else if (lookup0_window[i]) begin
        pending_next[i]    = 1'b0;
        head_next[i]       = next1[i][3:0];
        head_size_next[i]  = next1_size[i];
        head_count_next[i] = next1_size[i];
        head_fetch_next[i] = next1_fetch[i];
      end else if (lookup1_other[i] && other_remain[i]) begin
        head_count_next[i] = other_rest[i];
        head_fetch_next[i] = head_fetch_q[i] & ~other_issue[i];
      end else if (lookup1_other[i]) begin
        pending_next[i]    = has_next1[i];
        head_next[i]       = next1[i][3:0];
        head_size_next[i]  = next1_size[i];
        head_count_next[i] = next1_size[i];
        head_fetch_next[i] = next1_fetch[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot retirement
  // --------------------------------------------------------------------------

  // A slot is freed once its window holds an entry and has nothing pending,
  // but not while a held select register still points at it, because the
  // lane stage reads the slot after the select.
  logic [1:0]         select_live;
  logic [WINDOWS-1:0] selected_slot;
  logic [WINDOWS-1:0] retire;

  assign select_live   = {select_valid_q[1] & (|select_fetch_q[1]), select_valid_q[0]};
  assign selected_slot = (select_live[0] ? select_window_q[0] : '0) |
                         (select_live[1] ? select_window_q[1] : '0);
  assign retire        = occupied_q & has_entry_q & ~pending_q & ~(selected_slot & {WINDOWS{hold_q}});

  // --------------------------------------------------------------------------
  // Slot and loop registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q   <= '0;
      has_entry_q  <= '0;
      entry_q      <= '0;
      older_q      <= '0;
      alloc_go_q   <= '0;
      free_count_q <= 5'(ENTRIES);
      next_entry_q <= 4'd0;
      pending_q    <= '0;
      head_q       <= '0;
      head_size_q  <= '0;
      head_count_q <= '0;
      head_fetch_q <= '0;
    end else begin
      occupied_q   <= (occupied_q & ~retire) | admit;
      has_entry_q  <= (has_entry_q & ~admit) | alloc_go_q;
      older_q      <= older_next;
      alloc_go_q   <= alloc_go_next;
      free_count_q <= free_count_next;
      if (alloc_any) begin
        next_entry_q <= next_entry_q + 4'd1;
      end
      for (int i = 0; i < WINDOWS; i++) begin
        if (alloc_go_q[i]) begin
          entry_q[i] <= next_entry_q;
        end
        if (admit[i]) begin
          pending_q[i]    <= |win_fetch_valid;
          head_q[i]       <= 4'd0;
          head_size_q[i]  <= arrival_head_size;
          head_count_q[i] <= arrival_head_size;
          head_fetch_q[i] <= arrival_head_fetch;
        end else begin
          pending_q[i]    <= pending_next[i];
          head_q[i]       <= head_next[i];
          head_size_q[i]  <= head_size_next[i];
          head_count_q[i] <= head_count_next[i];
          head_fetch_q[i] <= head_fetch_next[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Select register
  // --------------------------------------------------------------------------

  logic [WINDOWS-1:0] lookup1_window;
  logic [3:0]         lookup0_group;
  logic [3:0]         lookup1_group;
  logic [15:0]        lookup0_fetch;
  logic [15:0]        lookup1_fetch;

  assign lookup1_window = lookup1_self | lookup1_other;

  always_comb begin
    lookup0_group = 4'd0;
    lookup1_group = 4'd0;
    lookup0_fetch = 16'd0;
    lookup1_fetch = 16'd0;
    for (int i = 0; i < WINDOWS; i++) begin
      lookup0_group = lookup0_group | (lookup0_window[i] ? head_q[i] : 4'd0);
      lookup0_fetch = lookup0_fetch | (lookup0_window[i] ? head_fetch_q[i] : 16'd0);
      lookup1_group = lookup1_group | (lookup1_self[i]  ? next1[i][3:0] : 4'd0)
                                    | (lookup1_other[i] ? head_q[i]     : 4'd0);
      lookup1_fetch = lookup1_fetch | (lookup1_self[i]  ? self_issue[i]  : 16'd0)
                                    | (lookup1_other[i] ? other_issue[i] : 16'd0);
    end
  end

  // Lookup 1 is registered whenever it has a group. Whether any of its
  // fetches issued is left to the lane stage, off the loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= '0;
    end else if (!hold_q) begin
      select_valid_q <= {|lookup1_window, |lookup0_window};
    end
  end

  logic select_clk;

  txu_clock_gate select_gate (
    .clk         (clk),
    .enable      (!hold_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_window_q <= {lookup1_window, lookup0_window};
    select_group_q  <= {lookup1_group, lookup0_group};
    select_fetch_q  <= {lookup1_fetch, lookup0_fetch};
  end

  // --------------------------------------------------------------------------
  // Lane stage
  // --------------------------------------------------------------------------

  // Lookup 0 takes lane w for its fetch of word w, and so does lookup 1 where
  // lookup 0 left lane w free. With opposite bank halves both can hold a word,
  // and the later ones go to the free lanes in order.
  logic [1:0][7:0]        lookup_words;
  logic [1:0][7:0][15:0]  word_slots;
  logic [1:0][38:0]       lookup_line;
  logic [1:0][3:0]        lookup_entry;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [15:0]      first_fetch;
      logic [15:0]      chosen_fetch;
      logic [15:0][3:0] chosen_group;
      logic [15:0][2:0] chosen_word;
      logic [15:0]      member;
      first_fetch     = first16(select_fetch_q[k]);
      chosen_fetch    = 16'd0;
      chosen_group    = '0;
      chosen_word     = '0;
      lookup_line[k]  = 39'd0;
      lookup_entry[k] = 4'd0;
      for (int i = 0; i < WINDOWS; i++) begin
        chosen_fetch    = chosen_fetch    | (select_window_q[k][i] ? fetch_q[i] : 16'd0);
        chosen_group    = chosen_group    | (select_window_q[k][i] ? group_q[i] : '0);
        chosen_word     = chosen_word     | (select_window_q[k][i] ? word_q[i]  : '0);
        lookup_entry[k] = lookup_entry[k] | (select_window_q[k][i] ? entry_q[i] : 4'd0);
        for (int s = 0; s < 16; s++) begin
          lookup_line[k] = lookup_line[k] |
              ((select_window_q[k][i] & first_fetch[s]) ? line_q[i][39*s +: 39] : 39'd0);
        end
      end
      for (int s = 0; s < 16; s++) begin
        member[s] = chosen_fetch[s] & (chosen_group[s] == select_group_q[k]);
      end
      for (int w = 0; w < 8; w++) begin
        logic [15:0] word_match;
        for (int s = 0; s < 16; s++) begin
          word_match[s] = chosen_word[s] == 3'(w);
        end
        lookup_words[k][w] = select_valid_q[k] & (|(select_fetch_q[k] & word_match));
        word_slots[k][w]   = member & word_match;
      end
    end
  end

  logic [7:0]      crossing;
  logic [7:0]      spare_lane;
  logic [7:0]      lane_valid;
  logic [7:0]      lane_lookup;
  logic [7:0][2:0] lane_word;
  logic [7:0][15:0] lane_slots;

  assign crossing   = lookup_words[0] & lookup_words[1];
  assign spare_lane = ~(lookup_words[0] | lookup_words[1]);

  always_comb begin
    logic [15:0][2:0] crossing_rank;
    logic [15:0][2:0] spare_rank;
    crossing_rank = count_below({8'd0, crossing});
    spare_rank    = count_below({8'd0, spare_lane});
    for (int j = 0; j < 8; j++) begin
      logic [7:0] moved;
      logic [2:0] moved_word;
      logic [15:0] moved_slots;
      moved_word  = 3'd0;
      moved_slots = 16'd0;
      for (int w = 0; w < 8; w++) begin
        moved[w]    = spare_lane[j] & crossing[w] & (crossing_rank[w] == spare_rank[j]);
        moved_word  = moved_word  | (moved[w] ? 3'(w) : 3'd0);
        moved_slots = moved_slots | (moved[w] ? word_slots[1][w] : 16'd0);
      end
      if (lookup_words[0][j]) begin
        lane_valid[j]  = 1'b1;
        lane_lookup[j] = 1'b0;
        lane_word[j]   = 3'(j);
        lane_slots[j]  = word_slots[0][j];
      end else if (lookup_words[1][j]) begin
        lane_valid[j]  = 1'b1;
        lane_lookup[j] = 1'b1;
        lane_word[j]   = 3'(j);
        lane_slots[j]  = word_slots[1][j];
      end else begin
        lane_valid[j]  = |moved;
        lane_lookup[j] = |moved;
        lane_word[j]   = moved_word;
        lane_slots[j]  = moved_slots;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid        <= 1'b0;
      issue_lookup_valid <= 2'd0;
      issue_lane_valid   <= 8'd0;
    end else if (hold_q) begin
      issue_valid        <= 1'b0;
      issue_lookup_valid <= 2'd0;
      issue_lane_valid   <= 8'd0;
    end else begin
      issue_valid        <= |select_live;
      issue_lookup_valid <= select_live;
      issue_lane_valid   <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_line        <= lookup_line;
    issue_entry       <= lookup_entry;
    issue_lane_lookup <= lane_lookup;
    issue_lane_word   <= lane_word;
    issue_lane_slots  <= lane_slots;
  end

  // --------------------------------------------------------------------------
  // Allocation register and busy
  // --------------------------------------------------------------------------

  logic [127:0] alloc_weight_next;
  logic [15:0]  alloc_half_next;
  logic [15:0]  alloc_fetch_next;
  logic         alloc_last_next;

  always_comb begin
    alloc_weight_next = 128'd0;
    alloc_half_next   = 16'd0;
    alloc_fetch_next  = 16'd0;
    alloc_last_next   = 1'b0;
    for (int i = 0; i < WINDOWS; i++) begin
      alloc_weight_next = alloc_weight_next | (alloc_go_q[i] ? weight_q[i] : 128'd0);
      alloc_half_next   = alloc_half_next   | (alloc_go_q[i] ? half_q[i]   : 16'd0);
      alloc_fetch_next  = alloc_fetch_next  | (alloc_go_q[i] ? fetch_q[i]  : 16'd0);
      alloc_last_next   = alloc_last_next   | (alloc_go_q[i] & last_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_entry <= 4'd0;
      busy        <= 1'b0;
    end else begin
      alloc_valid <= alloc_any;
      alloc_entry <= next_entry_q;
      busy        <= (|occupied_q) | (free_count_q != 5'(ENTRIES));
    end
  end

  always_ff @(posedge clk) begin
    alloc_weight <= alloc_weight_next;
    alloc_half   <= alloc_half_next;
    alloc_fetch  <= alloc_fetch_next;
    alloc_last   <= alloc_last_next;
  end

endmodule
