// ============================================================================
// txu_tb_eco.svh : directed cases for the collapse guard and age override
// ============================================================================

  // ==========================================================================
  // Port records
  // ==========================================================================

  bit           eco_recording = 1'b0;
  logic [640:0] eco_beats[$];
  logic [38:0]  eco_request_line[$];
  longint       eco_request_cycle[$];
  longint       eco_accept_cycle[$];

  always @(posedge clk) begin
    if (eco_recording && rst_n) begin
      if (filter_valid && filter_ready) eco_beats.push_back({filter_last, filter_data});
      if (miss_valid && miss_ready) begin
        eco_request_line.push_back(miss_data[38:0]);
        eco_request_cycle.push_back(cycle);
      end
      if (quad_valid && quad_ready) eco_accept_cycle.push_back(cycle);
    end
  end

  // ==========================================================================
  // Collapse guard
  // ==========================================================================

  int collapse_cases  = 0;
  int collapse_misses = 0;

  // Pixel 1 lies length_x from pixel 0 and pixel 2 lies length_y from it,
  // along s, or along t where the case swaps the texture axes
  function automatic logic [287:0] length_quad(int n, longint length_x, longint length_y,
                                               bit swap_axes, int bias, int min_lod);
    longint      x[4], y[4], origin_x, origin_y;
    logic [31:0] u[4], v[4];
    desc_t       desc;
    desc     = regs.desc[n];
    origin_x = (length_x >= (64'sd1 <<< 23) || length_y >= (64'sd1 <<< 23)) ?
               -(64'sd1 <<< 23) : 37 * 256 + 77;
    origin_y = (origin_x < 0) ? origin_x : 21 * 256 + 150;
    x[0] = origin_x;
    y[0] = origin_y;
    if (swap_axes) begin
      x[1] = origin_x;            y[1] = origin_y + length_x;
      x[2] = origin_x + length_y; y[2] = origin_y;
    end else begin
      x[1] = origin_x + length_x; y[1] = origin_y;
      x[2] = origin_x;            y[2] = origin_y + length_y;
    end
    x[3] = x[1] + x[2] - x[0];
    y[3] = y[1] + y[2] - y[0];

    // Pixel 3 takes no part in the lengths, so it is only held in range
    if (x[3] >= (64'sd1 <<< 23)) x[3] = (64'sd1 <<< 23) - 1;
    if (y[3] >= (64'sd1 <<< 23)) y[3] = (64'sd1 <<< 23) - 1;
    for (int p = 0; p < 4; p++) begin
      u[p] = fp32_of(x[p], -(int'(desc.wl) + 8));
      v[p] = fp32_of(y[p], -(int'(desc.hl) + 8));
    end
    return make_quad(u, v, n, 4'hF, 8'(bias), min_lod, 63, 0, 0);
  endfunction

  // A length of LOD 16 L + f. The offset lies below the bits that set f.
  function automatic longint lod_length(int whole, int fraction, int offset = 0);
    return (longint'(16 + fraction) <<< (4 + whole)) + offset;
  endfunction

  // One quad against the collapse table of its own revision. The guard
  // argument is the table's outcome for the lengths, and is checked against
  // them so that a wrong case cannot pass silently.
  task automatic collapse_case(string name, int n, longint length_x, longint length_y,
                               int whole, int fraction, int distance, bit guard,
                               bit swap_axes = 1'b0, int bias = 0, int min_lod = 0);
    logic [287:0] quad;
    levels_t      reference;
    int           count, level[2], weight[2];
    bit           guarded;
    string        outcome;
    desc_t        desc;

    collapse_cases++;
    if (int'(regs.collapse) != distance) set_collapse(distance);
    desc = regs.desc[n];
    quad = length_quad(n, length_x, length_y, swap_axes, bias, min_lod);
    if ((length_x <= 2 * length_y && length_y <= 2 * length_x) != guard)
      fail($sformatf("%s: case lists guard %b for lengths %0d and %0d", name, guard,
                     length_x, length_y));

    // Table of section 3.4, guarded in revision B
    guarded   = guard || !revision_b();
    count     = 2;
    level     = '{whole, whole + 1};
    weight    = '{16 - fraction, fraction};
    if (fraction == 0 || (guarded && fraction <= distance)) begin
      count  = 1;
      level  = '{whole, 0};
      weight = '{16, 0};
    end else if (guarded && fraction >= 16 - distance) begin
      count  = 1;
      level  = '{whole + 1, 0};
      weight = '{16, 0};
    end

    reference = txu_tb_model::quad_levels(quad, desc, distance);
    if (int'(reference.count) != count || int'(reference.level0) != level[0] ||
        int'(reference.weight0) != weight[0] ||
        (count == 2 && (int'(reference.level1) != level[1] || int'(reference.weight1) != weight[1])))
      fail($sformatf("%s: reference gives %0d beats, L%0d at %0d, L%0d at %0d", name,
                     reference.count, reference.level0, reference.weight0, reference.level1,
                     reference.weight1));

    eco_beats.delete();
    eco_recording = 1'b1;
    send(quad);
    drain(name);
    eco_recording = 1'b0;

    outcome = (count == 1) ? $sformatf("1 beat, L%0d at 16", level[0]) :
              $sformatf("2 beats, L%0d at %0d, L%0d at %0d", level[0], weight[0], level[1], weight[1]);
    if (eco_beats.size() != count) begin
      collapse_misses++;
      fail($sformatf("%s: %0d beats, expected %s", name, eco_beats.size(), outcome));
    end else begin
      for (int b = 0; b < count; b++)
        if (eco_beats[b] !== {b == count - 1, txu_tb_model::level_beat(quad, desc, level[b], weight[b])}) begin
          collapse_misses++;
          fail($sformatf("%s: beat %0d is not L%0d at %0d", name, b, level[b], weight[b]));
        end
    end
    $display("collapse %-34s x %8h y %8h d %2d f %2d guard %b: %s", name, length_x, length_y,
             distance, fraction, guard, outcome);
  endtask

  task automatic collapse_cases_all();
    longint r, top;
    $display("case: collapse guard");

    // Ratios around 2:1 at L 2, f 3 and d 4, on each axis
    r = lod_length(2, 3, 1);
    collapse_case("x larger, just under 2:1", 1, r, (r + 1) / 2, 2, 3, 4, 1'b1);
    collapse_case("x larger, exactly 2:1", 1, r - 1, (r - 1) / 2, 2, 3, 4, 1'b1);
    collapse_case("x larger, 2:1 and one LSB", 1, r, (r - 1) / 2, 2, 3, 4, 1'b0);
    collapse_case("y larger, just under 2:1", 1, (r + 1) / 2, r, 2, 3, 4, 1'b1);
    collapse_case("y larger, exactly 2:1", 1, (r - 1) / 2, r - 1, 2, 3, 4, 1'b1);
    collapse_case("y larger, 2:1 and one LSB", 1, (r - 1) / 2, r, 2, 3, 4, 1'b0);
    collapse_case("x larger along t, 2:1 and one LSB", 1, r, (r - 1) / 2, 2, 3, 4, 1'b0, 1'b1);
    collapse_case("y larger along s, exactly 2:1", 1, (r - 1) / 2, r - 1, 2, 3, 4, 1'b1, 1'b1);
    collapse_case("equal lengths", 1, r - 1, r - 1, 2, 3, 4, 1'b1);
    collapse_case("ratio 3:2", 1, r - 1, (r - 1) * 2 / 3, 2, 3, 4, 1'b1);

    // Zero derivatives, with the fraction set by the minimum LOD
    collapse_case("both lengths zero", 1, 0, 0, 2, 4, 4, 1'b1, 1'b0, 0, 9);
    collapse_case("x zero", 1, 0, r - 1, 2, 3, 4, 1'b0);
    collapse_case("y zero", 1, r - 1, 0, 2, 3, 4, 1'b0);
    collapse_case("x zero, y one LSB", 1, 0, 1, 2, 4, 4, 1'b0, 1'b0, 0, 9);
    collapse_case("y zero, x one LSB", 1, 1, 0, 2, 4, 4, 1'b0, 1'b0, 0, 9);

    // Fractions at the collapse distance, guard passing (1:1) and failing (3:1)
    for (int k = 0; k < 6; k++) begin
      int fraction;
      fraction = (k < 3) ? 4 + k : 7 + k;
      collapse_case($sformatf("d 5, f %0d, square", fraction), 1, lod_length(2, fraction),
                    lod_length(2, fraction), 2, fraction, 5, 1'b1);
      collapse_case($sformatf("d 5, f %0d, 3:1", fraction), 1, lod_length(2, fraction),
                    lod_length(2, fraction) / 3, 2, fraction, 5, 1'b0);
    end
    collapse_case("d 5, f 0, 3:1", 1, lod_length(2, 0), lod_length(2, 0) / 3, 2, 0, 5, 1'b0);
    collapse_case("d 0, f 1, square", 1, lod_length(3, 1), lod_length(3, 1), 3, 1, 0, 1'b1);
    collapse_case("d 0, f 1, 3:1", 1, lod_length(3, 1), lod_length(3, 1) / 3, 3, 1, 0, 1'b0);
    collapse_case("d 8, f 8, square", 1, lod_length(1, 8), lod_length(1, 8), 1, 8, 8, 1'b1);
    collapse_case("d 8, f 8, 3:1", 1, lod_length(1, 8), lod_length(1, 8) / 3, 1, 8, 8, 1'b0);
    collapse_case("d 15, f 15, square", 1, lod_length(1, 15), lod_length(1, 15), 1, 15, 15, 1'b1);
    collapse_case("d 15, f 15, 3:1", 1, lod_length(1, 15), lod_length(1, 15) / 3, 1, 15, 15, 1'b0);

    // Fraction set by the bias, lengths 3:1
    collapse_case("bias +3 on f 0, 3:1", 1, lod_length(2, 0), lod_length(2, 0) / 3, 2, 3, 4,
                  1'b0, 1'b0, 3);
    collapse_case("bias +3 on f 0, square", 1, lod_length(2, 0), lod_length(2, 0), 2, 3, 4,
                  1'b1, 1'b0, 3);

    // Largest lengths: LOD 255 with bias -122 gives L 8, f 5
    top = (64'sd1 <<< 24) - 1;
    collapse_case("largest, x 2^24-1, y 2^23", 2, top, 64'sd1 <<< 23, 8, 5, 5, 1'b1, 1'b0, -122);
    collapse_case("largest, x 2^24-1, y 2^23-1", 2, top, (64'sd1 <<< 23) - 1, 8, 5, 5, 1'b0,
                  1'b0, -122);
    collapse_case("largest, x 2^23, y 2^24-1", 2, 64'sd1 <<< 23, top, 8, 5, 5, 1'b1, 1'b0, -122);
    collapse_case("largest, x 2^23-1, y 2^24-1", 2, (64'sd1 <<< 23) - 1, top, 8, 5, 5, 1'b0,
                  1'b0, -122);

    $display("collapse: %0d cases, %0d outcomes wrong", collapse_cases, collapse_misses);
  endtask

  // ==========================================================================
  // Age override
  // ==========================================================================

  // The head group of the oldest window is seen at the miss port. A window of
  // groups 2, 2, 1 and 1 has groups 1 and 3 on cold lines, so each sends a
  // request in the cycle in which it takes a lookup, and groups 2 and 4 on
  // warm lines. Fills are held, so issue is never held. The wait of a head
  // group is its request's delay against the same window alone.
  localparam int HEAD_WAIT_BOUND = 4;

  int head_wait_max = 0;
  int head_rounds   = 0;

  function automatic longint request_after(logic [38:0] line, longint after);
    foreach (eco_request_line[i])
      if (eco_request_line[i] == line && eco_request_cycle[i] >= after) return eco_request_cycle[i];
    return -1;
  endfunction

  task automatic warm_heads(int t, int u, bit cold_fourth = 1'b0);
    send(tile_quad(1, t + 1, u));
    if (!cold_fourth) send(tile_quad(1, t + 1, u + 1));
    drain("warm groups 2 and 4");
  endtask

  // Requests of heads 1 and 3 from the acceptance of the window at (t, u),
  // with the younger quads queued behind it. A fill may be let through at
  // a given cycle after acceptance.
  task automatic head_requests(int t, int u, logic [287:0] older[$], logic [287:0] younger[$],
                               output longint first, output longint third,
                               input int fill_at = -1, output longint filled,
                               input bit cold_fourth = 1'b0, output longint fourth);
    int     index, waited;
    longint accepted;
    if (fill_at < 0) drain("before a timed window");
    eco_recording = 1'b1;
    index   = eco_accept_cycle.size() + older.size();
    l1.hold = 1'b1;
    foreach (older[i]) send(older[i]);
    send(groups_2211(1, t, u));
    foreach (younger[i]) send(younger[i]);
    while (eco_accept_cycle.size() <= index) @(posedge clk);
    accepted = eco_accept_cycle[index];
    filled   = -1;
    waited   = 0;
    while ((request_after(tile_line(t, u + 1), accepted) < 0 ||
            (cold_fourth && request_after(tile_line(t + 1, u + 1), accepted) < 0)) && waited < 600) begin
      if (fill_at >= 0 && cycle - accepted == fill_at) begin
        l1.allowance = 1;
        l1.hold      = 1'b0;
      end
      if (filled < 0 && fill_valid) filled = cycle - accepted;
      @(posedge clk);
      waited++;
    end
    first  = request_after(tile_line(t, u), accepted);
    third  = request_after(tile_line(t, u + 1), accepted);
    fourth = cold_fourth ? request_after(tile_line(t + 1, u + 1), accepted) : -1;
    if (first >= 0) first = first - accepted;
    if (third >= 0) third = third - accepted;
    if (fourth >= 0) fourth = fourth - accepted;
    if (first < 0 || third < 0 || (cold_fourth && fourth < 0)) begin
      fail($sformatf("window at tile (%0d, %0d): no request for head %0d", t, u,
                     (first < 0) ? 1 : (third < 0) ? 3 : 4));
      foreach (eco_request_line[i])
        if (eco_request_cycle[i] >= accepted)
          $display("  request at %0d for line %h", eco_request_cycle[i] - accepted,
                   eco_request_line[i]);
    end
    l1.hold      = 1'b0;
    l1.allowance = -1;
    drain("timed window");
    eco_recording = 1'b0;
    eco_request_line.delete();
    eco_request_cycle.delete();
  endtask

  // Waits against the lone window, bounded on revision B. With a cold fourth
  // group, head 4 is timed from the request of group 3, which takes lookup 1
  // beside the head before it.
  task automatic head_waits(string name, int t, int u, logic [287:0] older[$],
                            logic [287:0] younger[$], longint alone[2],
                            output int wait_first, output int wait_third,
                            input bit cold_fourth = 1'b0, output int wait_fourth);
    longint first, third, fourth, filled;
    warm_heads(t, u, cold_fourth);
    head_requests(t, u, older, younger, first, third, -1, filled, cold_fourth, fourth);
    wait_first  = int'(first - alone[0]);
    wait_third  = int'((third - first) - (alone[1] - alone[0]));
    wait_fourth = cold_fourth ? int'(fourth - third - 1) : 0;
    head_rounds++;
    if (wait_first > head_wait_max) head_wait_max = wait_first;
    if (wait_third > head_wait_max) head_wait_max = wait_third;
    if (wait_fourth > head_wait_max) head_wait_max = wait_fourth;
    if (revision_b() && (wait_first > HEAD_WAIT_BOUND || wait_third > HEAD_WAIT_BOUND ||
                         wait_fourth > HEAD_WAIT_BOUND))
      fail($sformatf("%s: heads waited %0d, %0d and %0d cycles, bound %0d", name, wait_first,
                     wait_third, wait_fourth, HEAD_WAIT_BOUND));
  endtask

  task automatic warm_younger(logic [287:0] younger[$]);
    foreach (younger[i]) send(younger[i]);
    drain("warm younger windows");
  endtask

  task automatic override_cases();
    logic [287:0] none[$], threes[$], pool[$], wide[$], older[$], younger[$], blocker[$];
    longint       alone[2], behind[2], base[2], first, third, fourth, filled;
    int           wait_first, wait_third, wait_fourth, start, held_waits[14], plateau;
    $display("case: age override");
    plateau = -1;
    set_traffic(100, 100, 100, 1, 1);

    // Windows of 3 and 3, and a pool of warm windows. Each set holds at most
    // three of their lines, because an evicted younger line misses, parks and
    // can fill the miss table, and a cold head then sends no request.
    for (int i = 0; i < 20; i++) threes.push_back(groups_33(1, 5 + 2 * i, 40, 6 + 2 * i, 40));
    for (int c = 45; c < 53; c += 2) begin
      pool.push_back(groups_33(1, c, 44, c + 1, 44));
      pool.push_back(groups_82(1, c, 45));
      pool.push_back(groups_73(1, c, 46));
    end
    for (int c = 53; c < 57; c++) begin
      wide.push_back(group_6(1, c, 48));
      wide.push_back(tile_quad(1, c, 49));
    end
    pool = {pool, wide};
    blocker.push_back(groups_4444(1, 53, 47, 4'hF));
    warm_younger(threes);
    warm_younger(pool);
    warm_younger(blocker);

    // Lone window, and behind a window of two issue cycles
    warm_heads(60, 2);
    head_requests(60, 2, none, none, alone[0], alone[1], -1, filled, 1'b0, fourth);
    warm_heads(62, 2);
    head_requests(62, 2, blocker, none, behind[0], behind[1], -1, filled, 1'b0, fourth);
    $display("override: heads 1 and 3 request at %0d and %0d alone, %0d and %0d behind groups of 4, 4 and 4",
             alone[0], alone[1], behind[0], behind[1]);

    // Head 3 loses every compare once heads 1 and 2 have issued alone
    head_waits("ahead of windows of 3 and 3", 64, 2, none, threes, alone, wait_first, wait_third,
               1'b0, wait_fourth);
    $display("override: ahead of windows of 3 and 3, heads 1 and 3 waited %0d and %0d cycles",
             wait_first, wait_third);
    if (revision_b() ? (wait_first != 0 || wait_third != HEAD_WAIT_BOUND) : wait_third <= HEAD_WAIT_BOUND)
      fail($sformatf("ahead of windows of 3 and 3: heads 1 and 3 waited %0d and %0d cycles",
                     wait_first, wait_third));

    // Behind the blocker head 1 issues on lookup 1 in the blocker's last
    // cycle. Heads 2 and 4 then lose every compare, and head 4 starts from
    // 0 once the override has issued head 2.
    head_waits("behind groups of 4, 4 and 4", 66, 2, blocker, threes, behind, wait_first, wait_third,
               1'b1, wait_fourth);
    $display("override: behind groups of 4, 4 and 4, heads 2 and 4 waited %0d and %0d cycles",
             wait_third, wait_fourth);
    if (revision_b() ? (wait_first != 0 || wait_third != HEAD_WAIT_BOUND || wait_fourth != HEAD_WAIT_BOUND) :
                       wait_third <= HEAD_WAIT_BOUND)
      fail($sformatf("behind groups of 4, 4 and 4: heads 1, 2 and 4 waited %0d, %0d and %0d cycles",
                     wait_first, wait_third, wait_fourth));

    // One fill let through at each cycle around the wait of head 3. Held
    // cycles neither count nor restart, so every fill that lands inside the
    // wait delays head 3 by the same number of cycles.
    l1.order = l1.ORDER_OLDEST;
    for (int offset = 0; offset < 14; offset++) begin
      warm_heads(68 + 2 * offset, 2);
      l1.hold = 1'b1;
      send(tile_quad(1, 100 + offset, 9));
      wait_requests(1);
      wait_cycles(20);
      head_requests(68 + 2 * offset, 2, none, threes, first, third, int'(alone[1]) - 12 + offset,
                    filled, 1'b0, fourth);
      held_waits[offset] = int'((third - first) - (alone[1] - alone[0]));
      $display("override: fill at %0d, heads 1 and 3 request at %0d and %0d, head 3 waited %0d cycles",
               filled, first, third, held_waits[offset]);
      if (offset >= 3 && held_waits[offset] > HEAD_WAIT_BOUND &&
          held_waits[offset] == held_waits[offset - 1] && held_waits[offset] == held_waits[offset - 2] &&
          held_waits[offset] == held_waits[offset - 3])
        plateau = held_waits[offset];
    end
    l1.order = l1.ORDER_RANDOM;
    $display("override: fills inside the wait of head 3 give a wait of %0d cycles", plateau);
    if (revision_b() && plateau < 0)
      fail("no four fill cycles in a row gave head 3 the same wait above four cycles");

    // Random younger windows, with gaps and output stalls. In every other
    // round up to three older windows move the timed window to another
    // scheduler slot, and it is then measured against a run without the
    // younger windows. There the older windows have heads of 4 or more and
    // the younger ones heads of 3, so no older head waits and delays the
    // timed window. Quads are offered every cycle in those rounds, so that
    // the older windows arrive as they did without the younger ones. Head 3
    // then loses every compare, so it must wait exactly four cycles.
    for (int round = 0; round < 32; round++) begin
      int t, u;
      t = 66 + 2 * (round % 28);
      u = 10 + 2 * (round / 28);
      older.delete();
      younger.delete();
      if (round % 2 == 1) begin
        for (int i = pick(1, 3); i > 0; i--)
          older.push_back((i == 1 && chance(50)) ? blocker[0] : wide[pick(0, wide.size() - 1)]);
        for (int i = pick(8, 24); i > 0; i--) younger.push_back(threes[pick(0, threes.size() - 1)]);
      end else begin
        for (int i = pick(8, 24); i > 0; i--) younger.push_back(pool[pick(0, pool.size() - 1)]);
      end
      set_traffic((older.size() > 0) ? 100 : pick(40, 100), pick(30, 100), 100, 1, 1);
      base = alone;
      if (older.size() > 0) begin
        warm_heads(t, u + 40);
        head_requests(t, u + 40, older, none, base[0], base[1], -1, filled, 1'b0, fourth);
      end
      head_waits($sformatf("random round %0d", round), t, u, older, younger, base, wait_first,
                 wait_third, 1'b0, wait_fourth);
      $display("override: random round %0d, %0d older windows, heads 1 and 3 waited %0d and %0d cycles",
               round, older.size(), wait_first, wait_third);
      if (older.size() > 0 && (revision_b() ? wait_third != HEAD_WAIT_BOUND : wait_third <= HEAD_WAIT_BOUND))
        fail($sformatf("random round %0d: head 3 waited %0d cycles behind %0d older windows", round,
                       wait_third, older.size()));
    end
    set_traffic(100, 100, 100, 2, 30);

    // Review case S1: groups 2, 2, 1, 1 ahead of forty windows of 3 and 3
    start = eco_accept_cycle.size();
    eco_recording = 1'b1;
    send(groups_2211(1, 70, 20));
    for (int i = 0; i < 40; i++) send(threes[i % 20]);
    drain("groups 2, 2, 1, 1 ahead of forty windows");
    eco_recording = 1'b0;
    $display("override: case S1 took %0d cycles from acceptance to the last beat",
             last_beat - eco_accept_cycle[start]);

    $display("FIGURE head_wait_max %0d", head_wait_max);
    $display("override: %0d timed windows, longest head wait %0d cycles", head_rounds, head_wait_max);
  endtask

  task automatic test_eco();
    reset_all();
    program_desc(1, 39'h10_0000, 9, 9, 9);
    program_desc(2, 39'h20_0000, 15, 15, 15);
    set_traffic(100, 100, 100, 2, 30);
    collapse_cases_all();
    set_collapse(0);
    override_cases();
    check_status(3'b000);
  endtask
