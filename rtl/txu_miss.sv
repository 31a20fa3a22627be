// ============================================================================
// txu_miss.sv : miss table, replay buffer and request port
// ============================================================================

module txu_miss (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [1:0]    lookup_valid,
  input  logic [77:0]   lookup_line,
  input  logic [7:0]    lookup_entry,
  input  logic [15:0]   lookup_lanes,
  input  logic [23:0]   lookup_lane_word,
  input  logic [127:0]  lookup_lane_slots,
  input  logic [1:0]    lookup_hit,
  input  logic [1:0]    victim_valid,
  input  logic [3:0]    victim_way,
  output logic [1:0]    reserve,

  output logic          miss_valid,
  input  logic          miss_ready,
  output logic [47:0]   miss_data,

  input  logic [8:0]    head_id,
  output logic          head_pending,
  output logic [31:0]   head_tag,
  input  logic          fill_write,

  input  logic          replay_enable,
  output logic          replay_more,
  output logic          replay_near_full,
  output logic          replay_valid,
  output logic [38:0]   replay_line,
  output logic [3:0]    replay_entry,
  output logic [7:0]    replay_lane_valid,
  output logic [23:0]   replay_lane_word,
  output logic [127:0]  replay_lane_slots,

  output logic          empty
);

  localparam int LINES  = 8;
  localparam int PARKED = 16;

  // Issue stops five edges after the decision (hold flop, partition
  // register, then the issue, stage 1 and compare already in flight), so up
  // to ten lookups can still park once the hold is decided.
  localparam int HOLD_LOOKUPS = 10;

  // ==========================================================================
  // Miss table
  // ==========================================================================

  logic [LINES-1:0]        table_valid;
  logic [LINES-1:0]        table_queued;
  logic [LINES-1:0][38:0]  table_line;
  logic [LINES-1:0][1:0]   table_way;

  // Join and allocation (edge 2)
  logic [1:0][38:0]        line;
  logic [1:0][LINES-1:0]   joined_match;
  logic [1:0]              joined;
  logic [1:0][2:0]         joined_entry;
  logic [1:0]              miss;
  logic [LINES-1:0]        table_free;
  logic [2:0]              free_entry;
  logic                    same_line;
  logic                    follow;
  logic [1:0]              owned;
  logic [1:0][2:0]         owner;

  assign line[0] = lookup_line[38:0];
  assign line[1] = lookup_line[77:39];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int entry = 0; entry < LINES; entry++)
        joined_match[k][entry] = table_valid[entry] & (table_line[entry] == line[k]);
      joined[k] = |joined_match[k];
      joined_entry[k] = '0;
      for (int entry = 0; entry < LINES; entry++)
        joined_entry[k] = joined_entry[k] | ({3{joined_match[k][entry]}} & entry[2:0]);
      miss[k] = lookup_valid[k] & ~lookup_hit[k];
    end

    table_free = ~table_valid;
    free_entry = '0;
    for (int entry = LINES - 1; entry >= 0; entry--)
      if (table_free[entry])
        free_entry = entry[2:0];

    // One new line a cycle. Lookup 1 of the same line joins the entry that
    // lookup 0 takes.
    same_line  = line[0] == line[1];
    reserve[0] = miss[0] & ~joined[0] & (|table_free) & victim_valid[0];
    reserve[1] = miss[1] & ~joined[1] & ~reserve[0] & (|table_free) & victim_valid[1];
    follow     = miss[1] & ~joined[1] & reserve[0] & same_line;

    owned[0] = joined[0] | reserve[0];
    owned[1] = joined[1] | reserve[1] | follow;
    owner[0] = joined[0] ? joined_entry[0] : free_entry;
    owner[1] = joined[1] ? joined_entry[1] : free_entry;
  end

  // Fill lookup by id
  logic [LINES-1:0] head_match;
  logic [2:0]       head_entry;

  always_comb begin
    head_entry = '0;
    head_tag   = '0;
    for (int entry = 0; entry < LINES; entry++) begin
      head_match[entry] = table_valid[entry] & ({table_line[entry][6:0], table_way[entry]} == head_id);
      head_entry = head_entry | ({3{head_match[entry]}} & entry[2:0]);
      head_tag   = head_tag | ({32{head_match[entry]}} & table_line[entry][38:7]);
    end
    head_pending = |head_match;
  end

  // Request port
  logic [LINES-1:0] request_pick;
  logic             request_load;

  always_comb begin
    request_pick = table_queued & (~table_queued + 1'b1);
    request_load = (~miss_valid | miss_ready) & (|table_queued);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid  <= '0;
      table_queued <= '0;
    end else begin
      for (int entry = 0; entry < LINES; entry++) begin
        if (fill_write && head_match[entry])
          table_valid[entry] <= 1'b0;
        else if ((reserve[0] || reserve[1]) && free_entry == entry[2:0])
          table_valid[entry] <= 1'b1;

        if ((reserve[0] || reserve[1]) && free_entry == entry[2:0])
          table_queued[entry] <= 1'b1;
        else if (request_load && request_pick[entry])
          table_queued[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LINES; entry++) begin
      if ((reserve[0] || reserve[1]) && free_entry == entry[2:0]) begin
        table_line[entry] <= reserve[1] ? line[1] : line[0];
        table_way[entry]  <= reserve[1] ? victim_way[3:2] : victim_way[1:0];
      end
    end
  end

  logic [47:0] request_data;

  always_comb begin
    request_data = '0;
    for (int entry = 0; entry < LINES; entry++)
      request_data = request_data |
        ({48{request_pick[entry]}} & {table_line[entry][6:0], table_way[entry], table_line[entry]});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      miss_valid <= 1'b0;
    else if (request_load)
      miss_valid <= 1'b1;
    else if (miss_ready)
      miss_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (request_load)
      miss_data <= request_data;
  end

  // ==========================================================================
  // Replay buffer
  // ==========================================================================

  logic [PARKED-1:0]  park_valid;
  logic [PARKED-1:0]  park_chosen;
  logic [PARKED-1:0]  park_owned;
  logic [PARKED-1:0]  first_free;
  logic [PARKED-1:0]  second_free;
  logic [PARKED-1:0]  take0;
  logic [PARKED-1:0]  take1;
  logic [PARKED-1:0]  pick;
  logic [PARKED-1:0]  pick_owned;
  logic [PARKED-1:0]  pick_lineless;
  logic [4:0]         park_count;

  logic [PARKED-1:0][2:0]   park_table;
  logic [PARKED-1:0][38:0]  park_line;
  logic [PARKED-1:0][3:0]   park_entry;
  logic [PARKED-1:0][7:0]   park_lanes;
  logic [PARKED-1:0][23:0]  park_word;
  logic [PARKED-1:0][127:0] park_slots;

  // Slots for the two parks
  always_comb begin
    logic [PARKED-1:0] rest;
    first_free  = ~park_valid & (park_valid + 1'b1);
    rest        = ~park_valid & ~first_free;
    second_free = rest & (~rest + 1'b1);
    take0 = miss[0] ? first_free : '0;
    take1 = miss[1] ? (miss[0] ? second_free : first_free) : '0;
  end

  // The checks judge the state only once the core reset has acted: before
  // that the registers hold whatever they powered up with. The flag feeds
  // nothing but the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // The hold threshold keeps a slot for every lookup that can still park
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      assert ((miss[0] == |take0) && (miss[1] == |take1));
  end

  // Owners of the filled line go first, so that a lineless lookup cannot
  // evict the new line before all its lookups have hit.
  always_comb begin
    logic [PARKED-1:0] chosen_owned;
    logic [PARKED-1:0] chosen_lineless;
    chosen_owned    = park_chosen & park_owned;
    chosen_lineless = park_chosen & ~park_owned;
    pick_owned      = chosen_owned & (~chosen_owned + 1'b1);
    pick_lineless   = chosen_lineless & (~chosen_lineless + 1'b1);
    pick            = replay_enable ? ((|chosen_owned) ? pick_owned : pick_lineless) : '0;
    replay_valid    = |pick;
    replay_more     = |(park_chosen & ~pick);
  end

  always_comb begin
    park_count = '0;
    for (int slot = 0; slot < PARKED; slot++)
      park_count = park_count + {4'b0, park_valid[slot]};
    replay_near_full = park_count > 5'(PARKED - HOLD_LOOKUPS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid  <= '0;
      park_chosen <= '0;
    end else begin
      for (int slot = 0; slot < PARKED; slot++) begin
        if (take0[slot] || take1[slot])
          park_valid[slot] <= 1'b1;
        else if (pick[slot])
          park_valid[slot] <= 1'b0;

        if (fill_write)
          park_chosen[slot] <= park_valid[slot] & (~park_owned[slot] | (park_table[slot] == head_entry));
        else if (pick[slot])
          park_chosen[slot] <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < PARKED; slot++) begin : g_park
    logic         park_clk;
    logic         second;
    logic         owned_q;
    logic [2:0]   table_q;
    logic [38:0]  line_q;
    logic [3:0]   entry_q;
    logic [7:0]   lanes_q;
    logic [23:0]  word_q;
    logic [127:0] slots_q;

    assign second = take1[slot];

    txu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take0[slot] | take1[slot]),
      .test_enable (scan_en),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
      owned_q <= second ? owned[1] : owned[0];
      table_q <= second ? owner[1] : owner[0];
      line_q  <= line[second];
      entry_q <= lookup_entry[4 * second +: 4];
      lanes_q <= lookup_lanes[8 * second +: 8];
      word_q  <= lookup_lane_word;
      slots_q <= lookup_lane_slots;
    end

    assign park_owned[slot] = owned_q;
    assign park_table[slot] = table_q;
    assign park_line[slot]  = line_q;
    assign park_entry[slot] = entry_q;
    assign park_lanes[slot] = lanes_q;
    assign park_word[slot]  = word_q;
    assign park_slots[slot] = slots_q;
  end

  // Replay read
  always_comb begin
    replay_line       = '0;
    replay_entry      = '0;
    replay_lane_valid = '0;
    replay_lane_word  = '0;
    replay_lane_slots = '0;
    for (int slot = 0; slot < PARKED; slot++) begin
      replay_line       = replay_line       | ({39{pick[slot]}}  & park_line[slot]);
      replay_entry      = replay_entry      | ({4{pick[slot]}}   & park_entry[slot]);
      replay_lane_valid = replay_lane_valid | ({8{pick[slot]}}   & park_lanes[slot]);
      replay_lane_word  = replay_lane_word  | ({24{pick[slot]}}  & park_word[slot]);
      replay_lane_slots = replay_lane_slots | ({128{pick[slot]}} & park_slots[slot]);
    end
  end

  assign empty = ~|table_valid & ~|park_valid;

endmodule
