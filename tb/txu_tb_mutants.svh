// ============================================================================
// txu_tb_mutants.svh : late slot writes and the fourth window slot
// ============================================================================

  // Pixel 0 starts on the last texel of a tile, so slot 0 is alone on its
  // line and slots 1 to 3 are on the three tiles to the right and below.
  // Those lines are warmed first, and slot 0 then misses while the rest hit.
  // The beat must wait for the fill of slot 0. The 16 corner quads follow one
  // another, so the late slot 0 lands once in every output queue entry.
  task automatic directed_late_first_slot();
    int x[4], y[4], requests;
    $display("case: slot 0 written last, in every output entry");
    set_traffic(100, 100, 100, 24, 24);
    for (int i = 0; i < 16; i++) begin
      x = '{8 * i + 36, 8 * i + 35, 0, 0};
      y = '{163, 164, 0, 0};
      send(block_quad(1, 0, x, y, 4'b0011));
    end
    drain("neighbours of the corners");

    for (int i = 0; i < 16; i++) begin
      requests = l1.requests;
      x = '{8 * i + 35, 0, 0, 0};
      y = '{163, 0, 0, 0};
      send(block_quad(1, 0, x, y, 4'b0001));
      drain("corner quad");
      if (l1.requests != requests + 1)
        fail($sformatf("corner quad %0d made %0d requests, expected 1", i, l1.requests - requests));
      else if (last_beat <= last_fill)
        fail($sformatf("corner quad %0d: beat at cycle %0d, before the fill of slot 0 at %0d", i,
                       last_beat, last_fill));
    end
    set_traffic(100, 100, 100, 2, 30);
  endtask

  // Windows take the lowest free slot. An empty window frees its slot once
  // it holds an entry, three cycles after admission, so one or two of them
  // sent ahead move the window of groups 4, 4 and 4 to slot 1 or 2. Slot 3
  // also needs a lead window of two issue cycles, which holds slot 0 a cycle
  // longer. The latency must stay one cycle above that of a single group.
  task automatic directed_window_slots();
    longint single, triple;
    $display("case: groups of 4, 4 and 4 in every window slot");
    send(tile_quad(1, 60, 60));
    send(groups_4444(1, 60, 60, 4'hF));
    send(groups_4444(1, 59, 60, 4'hF));
    drain("warm lines");
    send(tile_quad(1, 60, 60));
    drain("lone single group");
    single = last_beat - last_accept;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot == 3) send(groups_4444(1, 59, 60, 4'b0111));
      for (int e = 0; e < slot && e < 2; e++) send(same_quad(1, 9, 9, 4'h0));
      send(groups_4444(1, 60, 60, 4'b0111));
      drain("groups of 4, 4 and 4 behind other windows");
      triple = last_beat - last_accept;
      if (triple != single + 1)
        fail($sformatf("groups of 4, 4 and 4 in window slot %0d: beat %0d cycles after acceptance, one group: %0d",
                       slot, triple, single));
    end
  endtask

  task automatic test_mutants();
    reset_all();
    program_desc(1, 39'h10_0000, 9, 9, 9);
    set_traffic(100, 100, 100, 2, 30);
    send(tile_quad(1, 0, 0));
    drain("first quad");
    directed_late_first_slot();
    directed_window_slots();
    check_status(2'b00);
  endtask
