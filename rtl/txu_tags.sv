// ============================================================================
// txu_tags.sv : tag lookup, hit, victim and tag write
// ============================================================================

module txu_tags (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          issue_valid,
  input  logic [1:0]    issue_lookup_valid,
  input  logic [77:0]   issue_line,
  input  logic [7:0]    issue_entry,
  input  logic [7:0]    issue_lane_valid,
  input  logic [7:0]    issue_lane_lookup,
  input  logic [23:0]   issue_lane_word,
  input  logic [127:0]  issue_lane_slots,

  input  logic          replay_valid,
  input  logic          replay_enable,
  input  logic [38:0]   replay_line,
  input  logic [3:0]    replay_entry,
  input  logic [7:0]    replay_lane_valid,
  input  logic [23:0]   replay_lane_word,
  input  logic [127:0]  replay_lane_slots,

  output logic [1:0]    lookup_valid,
  output logic [77:0]   lookup_line,
  output logic [7:0]    lookup_entry,
  output logic [15:0]   lookup_lanes,
  output logic [23:0]   lookup_lane_word,
  output logic [127:0]  lookup_lane_slots,
  output logic [1:0]    lookup_hit,
  output logic [1:0]    victim_valid,
  output logic [3:0]    victim_way,
  input  logic [1:0]    reserve,

  input  logic          tag_read,
  input  logic          fill_write,
  input  logic [8:0]    head_id,
  input  logic [31:0]   head_tag,

  output logic [7:0]    s2_lane_valid,
  output logic [31:0]   s2_lane_bank,
  output logic [63:0]   s2_lane_index,
  output logic [127:0]  s2_lane_slots,
  output logic [7:0]    s2_lane_set,
  output logic [1:0]    s2_set_valid,
  output logic [7:0]    s2_set_entry,

  input  logic          invalidate,
  output logic          idle
);

  // ==========================================================================
  // Stage 1 select
  // ==========================================================================

  logic [15:0]  issue_lanes;
  logic [1:0]   s1_valid_next;
  logic [15:0]  s1_lanes_next;
  logic [77:0]  s1_line_next;
  logic [7:0]   s1_entry_next;
  logic [23:0]  s1_word_next;
  logic [127:0] s1_slots_next;

  assign issue_lanes = {issue_lane_valid & issue_lane_lookup, issue_lane_valid & ~issue_lane_lookup};

  // A lookup whose lanes all lost their banks to lookup 0 has nothing to
  // serve, so it is not looked up at all.
  always_comb begin
    if (replay_valid) begin
      s1_valid_next = 2'b01;
      s1_lanes_next = {8'b0, replay_lane_valid};
      s1_line_next  = {issue_line[77:39], replay_line};
      s1_entry_next = {issue_entry[7:4], replay_entry};
      s1_word_next  = replay_lane_word;
      s1_slots_next = replay_lane_slots;
    end else begin
      s1_valid_next[0] = issue_valid & issue_lookup_valid[0] & (|issue_lanes[7:0]);
      s1_valid_next[1] = issue_valid & issue_lookup_valid[1] & (|issue_lanes[15:8]);
      s1_lanes_next    = issue_lanes & {{8{s1_valid_next[1]}}, {8{s1_valid_next[0]}}};
      s1_line_next     = issue_line;
      s1_entry_next    = issue_entry;
      s1_word_next     = issue_lane_word;
      s1_slots_next    = issue_lane_slots;
    end
  end

  // ==========================================================================
  // Stage 1 register (edge 1)
  // ==========================================================================

  logic         s1_clk;
  logic [1:0]   s1_valid;
  logic [15:0]  s1_lanes;
  logic [77:0]  s1_line;
  logic [7:0]   s1_entry;
  logic [23:0]  s1_word;
  logic [127:0] s1_slots;

  txu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (|s1_valid_next),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= '0;
      s1_lanes <= '0;
    end else begin
      s1_valid <= s1_valid_next;
      s1_lanes <= s1_lanes_next;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_line  <= s1_line_next;
    s1_entry <= s1_entry_next;
    s1_word  <= s1_word_next;
    s1_slots <= s1_slots_next;
  end

  assign lookup_valid      = s1_valid;
  assign lookup_line       = s1_line;
  assign lookup_entry      = s1_entry;
  assign lookup_lanes      = s1_lanes;
  assign lookup_lane_word  = s1_word;
  assign lookup_lane_slots = s1_slots;

  // ==========================================================================
  // Tag macros
  // ==========================================================================

  // Copy c serves lookup c. Macro A holds ways 0 and 1, macro B ways 2 and
  // 3, each word as {odd way, even way}. A fill owns the macros of its pair
  // while issue is held, so no lookup can meet its read or write.

  logic [6:0]             head_set;
  logic [1:0]             head_way;
  logic [1:0][6:0]        tag_address;
  logic [1:0][1:0]        tag_enable;
  logic [1:0][1:0]        tag_clock_enable;
  logic [1:0][1:0]        tag_write;
  logic [1:0][1:0][63:0]  tag_word;
  logic [63:0]            merged;

  assign head_set = head_id[8:2];
  assign head_way = head_id[1:0];

  always_comb begin
    if (tag_read || fill_write)
      tag_address[0] = head_set;
    else if (replay_valid)
      tag_address[0] = replay_line[6:0];
    else
      tag_address[0] = issue_line[6:0];
    tag_address[1] = fill_write ? head_set : issue_line[45:39];

    for (int pair = 0; pair < 2; pair++) begin
      tag_write[0][pair]  = fill_write & (head_way[1] == pair[0]);
      tag_write[1][pair]  = fill_write & (head_way[1] == pair[0]);
      tag_enable[0][pair] = s1_valid_next[0] | tag_write[0][pair] | (tag_read & (head_way[1] == pair[0]));
      tag_enable[1][pair] = s1_valid_next[1] | tag_write[1][pair];
    end
  end

  // The gates open on flip-flop outputs alone, a superset of each macro's
  // enable. A term registered here would miss the first lookup after an idle
  // cycle, and s1_valid_next arrives too late for the gates' earlier clock.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      tag_clock_enable[0][pair] = issue_lookup_valid[0] | replay_enable | ((tag_read | fill_write) & (head_way[1] == pair[0]));
      tag_clock_enable[1][pair] = issue_lookup_valid[1] | (fill_write & (head_way[1] == pair[0]));
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      txu_sram_tag u_macro (
        .clk          (clk),
        .scan_en      (scan_en),
        .clock_enable (tag_clock_enable[copy][pair]),
        .enable       (tag_enable[copy][pair]),
        .write_enable (tag_write[copy][pair]),
        .address      (tag_address[copy]),
        .write_data   (merged),
        .read_data    (tag_word[copy][pair])
      );
    end
  end

  // The checks judge the state only once the core reset has acted: before
  // that the registers hold whatever they powered up with. The flag feeds
  // nothing but the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Issue and replay are held while a fill owns the macros and the banks.
  // No lookup compares and no fill writes while the valid bits are cleared.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!((tag_read || fill_write) && (|s1_valid_next)));
      assert (!(fill_write && (|s2_lane_valid)));
      assert (!(invalidate && ((|s1_valid) || (|s2_set_valid) || fill_write)));
    end
  end

  // ==========================================================================
  // Fill merge
  // ==========================================================================

  // Copy 0 was read at the end of the tag_read cycle. The partner half is
  // kept because the macro has no write mask.

  logic        merge_load;
  logic [63:0] read_word;

  assign read_word = tag_word[0][head_way[1]];

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_load <= 1'b0;
    else
      merge_load <= tag_read;
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      if (head_way[0])
        merged <= {head_tag, read_word[31:0]};
      else
        merged <= {read_word[63:32], head_tag};
    end
  end

  // ==========================================================================
  // Valid, pending and pseudo-LRU state
  // ==========================================================================

  // Pseudo-LRU bit 0 names the pair to replace next, bit 1 the way within
  // pair A and bit 2 the way within pair B.

  logic [127:0][3:0] valid_q;
  logic [127:0][3:0] pending_q;
  logic [127:0][2:0] plru_q;
  logic [1:0][3:0]   set_valid;
  logic [1:0][3:0]   set_pending;
  logic [1:0][2:0]   set_plru;
  logic [1:0][6:0]   set_index;
  logic [1:0][3:0]   way_hit;
  logic [1:0][1:0]   hit_way;
  logic [1:0][1:0]   victim;

  assign set_index[0] = s1_line[6:0];
  assign set_index[1] = s1_line[45:39];

  function automatic logic [2:0] plru_touch(input logic [2:0] plru, input logic [1:0] way);
    plru_touch = plru;
    plru_touch[0] = ~way[1];
    if (way[1])
      plru_touch[2] = ~way[0];
    else
      plru_touch[1] = ~way[0];
  endfunction

  // Compare (edge 2)
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      set_valid[k]   = valid_q[set_index[k]];
      set_pending[k] = pending_q[set_index[k]];
      set_plru[k]    = plru_q[set_index[k]];

      for (int way = 0; way < 4; way++)
        way_hit[k][way] = set_valid[k][way] & (tag_word[k][way / 2][32 * (way % 2) +: 32] == s1_line[39 * k + 7 +: 32]);

      lookup_hit[k] = s1_valid[k] & (|way_hit[k]);
      hit_way[k]    = {way_hit[k][3] | way_hit[k][2], way_hit[k][3] | way_hit[k][1]};
    end
  end

  // Victim: lowest empty way, else the pseudo-LRU way without a pending fill
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [3:0] empty;
      logic [3:0] free;
      logic       pair;
      logic       half;

      empty = ~set_valid[k] & ~set_pending[k];
      free  = ~set_pending[k];

      pair = set_plru[k][0];
      if (pair ? ~|free[3:2] : ~|free[1:0])
        pair = ~pair;
      half = pair ? set_plru[k][2] : set_plru[k][1];
      if (!free[{pair, half}])
        half = ~half;

      if (empty[0])
        victim[k] = 2'd0;
      else if (empty[1])
        victim[k] = 2'd1;
      else if (empty[2])
        victim[k] = 2'd2;
      else if (empty[3])
        victim[k] = 2'd3;
      else
        victim[k] = {pair, half};

      victim_valid[k] = |free;
    end
  end

  assign victim_way = {victim[1], victim[0]};

  // State update: reservations and hits at edge 2, fills in their own cycle,
  // and the invalidation's clear in a cycle of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      pending_q <= '0;
      plru_q    <= '0;
    end else begin
      for (int set = 0; set < 128; set++) begin
        for (int way = 0; way < 4; way++) begin
          if (fill_write && head_set == set[6:0] && head_way == way[1:0]) begin
            valid_q[set][way]   <= 1'b1;
            pending_q[set][way] <= 1'b0;
          end else if ((reserve[0] && set_index[0] == set[6:0] && victim[0] == way[1:0]) ||
                       (reserve[1] && set_index[1] == set[6:0] && victim[1] == way[1:0])) begin
            valid_q[set][way]   <= 1'b0;
            pending_q[set][way] <= 1'b1;
          end
        end

        if (invalidate)
          valid_q[set] <= 4'b0000;

        if (fill_write && head_set == set[6:0])
          plru_q[set] <= plru_touch(plru_q[set], head_way);
        else if (lookup_hit[0] && set_index[0] == set[6:0] && lookup_hit[1] && set_index[1] == set[6:0])
          plru_q[set] <= plru_touch(plru_touch(plru_q[set], hit_way[0]), hit_way[1]);
        else if (lookup_hit[0] && set_index[0] == set[6:0])
          plru_q[set] <= plru_touch(plru_q[set], hit_way[0]);
        else if (lookup_hit[1] && set_index[1] == set[6:0])
          plru_q[set] <= plru_touch(plru_q[set], hit_way[1]);
      end
    end
  end

  // ==========================================================================
  // Stage 2 record (edge 2)
  // ==========================================================================

  logic         s2_clk;
  logic [31:0]  s2_bank_next;
  logic [63:0]  s2_index_next;
  logic [7:0]   s2_set_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic k;
      k = s1_lanes[8 + lane];
      s2_set_next[lane]            = k;
      s2_bank_next[4 * lane +: 4]  = {set_index[k][0], s1_word[3 * lane +: 3]};
      s2_index_next[8 * lane +: 8] = {set_index[k][6:1], hit_way[k]};
    end
  end

  txu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (|s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_lane_valid <= '0;
      s2_set_valid  <= '0;
    end else begin
      s2_lane_valid <= (s1_lanes[7:0] & {8{lookup_hit[0]}}) | (s1_lanes[15:8] & {8{lookup_hit[1]}});
      s2_set_valid  <= lookup_hit;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_lane_bank  <= s2_bank_next;
    s2_lane_index <= s2_index_next;
    s2_lane_slots <= s1_slots;
    s2_lane_set   <= s2_set_next;
    s2_set_entry  <= s1_entry;
  end

  assign idle = ~|s1_valid & ~|s2_set_valid;

endmodule
