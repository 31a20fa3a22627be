// ============================================================================
// txu_tb_invalidate.svh : directed cases of the cache invalidation
// ============================================================================

  localparam int INVALIDATING = 2;

  // ==========================================================================
  // Register steps
  // ==========================================================================

  task automatic read_status(output logic [31:0] data);
    logic [2:0] response;
    longint     response_cycle;
    take_axi();
    raw_read(STATUS, data, response, response_cycle);
    give_axi();
    if (response != OKAY) fail($sformatf("read of STATUS answered %b, expected OKAY", response));
  endtask

  // Bit 4 together with the COLLAPSE in force, so the distance is kept
  task automatic write_invalidate(bit start = 1'b1);
    reg_write(CTRL, {27'd0, start, regs.collapse});
  endtask

  task automatic expect_invalidating(string step);
    logic [31:0] status;
    read_status(status);
    if (status[INVALIDATING] !== 1'b1)
      fail($sformatf("%s: STATUS reads %h with %0d beats outstanding, INVALIDATING expected 1",
                     step, status, expected.size()));
  endtask

  task automatic expect_idle_status(string step);
    logic [31:0] status;
    read_status(status);
    if (status !== 32'd0) fail($sformatf("%s: STATUS reads %h, expected 0", step, status));
  endtask

  task automatic wait_invalidated(string step, int limit = 500);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[INVALIDATING] !== 1'b0 && polls < limit);
    if (status[INVALIDATING] !== 1'b0)
      fail($sformatf("%s: INVALIDATING still 1 after %0d reads of STATUS", step, polls));
  endtask

  // ==========================================================================
  // Cache steps
  // ==========================================================================

  function automatic void lines_since(int earlier, ref logic [38:0] lines[$]);
    lines.delete();
    for (int i = earlier; i < l1.taken.size(); i++) lines.push_back(l1.taken[i].line);
  endfunction

  function automatic bit requested_since(int earlier, logic [38:0] line);
    for (int i = earlier; i < l1.taken.size(); i++)
      if (l1.taken[i].line == line) return 1'b1;
    return 1'b0;
  endfunction

  // First pass misses, second pass hits, so the lines are cached
  task automatic warm_quad(logic [287:0] quad, string step, ref logic [38:0] lines[$]);
    int earlier;
    earlier = l1.taken.size();
    send(quad);
    drain(step);
    lines_since(earlier, lines);
    if (lines.size() == 0) fail($sformatf("%s: no miss on cold lines", step));
    expect_hits(quad, step);
  endtask

  task automatic expect_hits(logic [287:0] quad, string step);
    int earlier;
    earlier = l1.taken.size();
    send(quad);
    drain(step);
    if (l1.taken.size() != earlier)
      fail($sformatf("%s: %0d misses on cached lines, expected none (first %h)", step,
                     l1.taken.size() - earlier, l1.taken[earlier].line));
  endtask

  // Every line named must be requested again
  task automatic expect_misses(logic [287:0] quad, logic [38:0] lines[$], string step);
    int earlier;
    earlier = l1.taken.size();
    send(quad);
    drain(step);
    foreach (lines[i])
      if (!requested_since(earlier, lines[i]))
        fail($sformatf("%s: line %h hit after the invalidation, expected a miss", step, lines[i]));
  endtask

  // A beat held at the filter port keeps the unit busy
  task automatic hold_beats(logic [287:0] quad);
    int accepted;
    filter_pct = 0;
    accepted   = quads_accepted;
    send(quad);
    while (quads_accepted == accepted) @(posedge clk);
    wait_cycles(30);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic invalidate_new_texels();
    logic [287:0] quad;
    logic [38:0]  lines[$];
    $display("case: invalidation after texture memory changes");
    quad = tile_quad(1, 20, 20);
    warm_quad(quad, "warm before the memory change", lines);
    txu_tb_model::texel_key = 32'h5A3C_0F96;
    write_invalidate();
    wait_invalidated("invalidation of an idle unit");
    expect_misses(quad, lines, "quad after the invalidation");
    expect_hits(quad, "quad after the refill");
  endtask

  task automatic invalidate_outstanding();
    logic [287:0] quads[4];
    logic [38:0]  lines[$];
    logic [31:0]  status;
    int           earlier;
    $display("case: invalidation with misses outstanding and filter_ready low");
    drain("idle before outstanding misses");
    earlier = l1.taken.size();
    l1.hold    = 1'b1;
    filter_pct = 0;
    foreach (quads[i]) begin
      quads[i] = tile_quad(1, 24 + i, 21);
      send(quads[i]);
    end
    wait_requests(4);
    write_invalidate();
    expect_invalidating("misses outstanding");
    wait_cycles(100);
    l1.hold = 1'b0;

    for (int i = 0; i < 6; i++) begin
      wait_cycles(50);
      read_status(status);
      if (expected.size() == 0) fail("beats taken while filter_ready was low");
      if (status[INVALIDATING] !== 1'b1)
        fail($sformatf("invalidation ended with %0d beats in the unit (STATUS %h)",
                       expected.size(), status));
    end

    filter_pct = 100;
    wait_invalidated("invalidation after filter_ready rose");
    if (expected.size() != 0 || l1.outstanding.size() != 0)
      fail($sformatf("INVALIDATING read 0 with %0d beats and %0d misses outstanding",
                     expected.size(), l1.outstanding.size()));
    drain("after the outstanding invalidation");
    lines_since(earlier, lines);
    earlier = l1.taken.size();
    foreach (quads[i]) send(quads[i]);
    drain("quads after the outstanding invalidation");
    foreach (lines[i])
      if (!requested_since(earlier, lines[i]))
        fail($sformatf("line %h hit after the outstanding invalidation, expected a miss", lines[i]));
  endtask

  task automatic invalidate_core_reset();
    logic [38:0] lines[$];
    $display("case: core reset while an invalidation waits");
    warm_quad(tile_quad(1, 40, 40), "warm before the core reset", lines);
    hold_beats(tile_quad(1, 41, 40));
    write_invalidate();
    expect_invalidating("before the core reset");
    filter_pct = 100;
    restart_core();
    expect_idle_status("after the core reset");
    expect_misses(tile_quad(1, 40, 40), lines, "quad after the core reset");
    expect_hits(tile_quad(1, 40, 40), "second quad after the core reset");
    expect_idle_status("after the refill");
  endtask

  task automatic invalidate_axi_reset();
    logic [38:0] lines[$];
    $display("case: AXI reset while an invalidation waits");
    warm_quad(tile_quad(1, 44, 44), "warm before the AXI reset", lines);
    hold_beats(tile_quad(1, 45, 44));
    write_invalidate();
    expect_invalidating("before the AXI reset");

    take_axi();
    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    repeat (8) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    repeat (4) @(posedge axi_clk);
    give_axi();

    expect_invalidating("after the AXI reset");
    check_all_registers();
    filter_pct = 100;
    wait_invalidated("invalidation across the AXI reset");
    expect_misses(tile_quad(1, 44, 44), lines, "quad after the AXI reset");
    expect_hits(tile_quad(1, 44, 44), "second quad after the AXI reset");
    wait_cycles(200);
    expect_hits(tile_quad(1, 44, 44), "third quad after the AXI reset");
    expect_idle_status("after the AXI reset case");
    check_all_registers();
  endtask

  task automatic invalidate_held_quad();
    logic [287:0] quad;
    logic [38:0]  lines[$];
    beats_t       beats;
    int           accepted, waited, earlier;
    $display("case: quad offered during the drain");
    quad = tile_quad(1, 48, 48);
    warm_quad(quad, "warm before the held quad", lines);
    hold_beats(tile_quad(1, 49, 48));
    write_invalidate();
    accepted = quads_accepted;
    earlier  = l1.taken.size();
    beats    = quad_beats(quad, regs.desc[1], int'(regs.collapse));
    send(quad);

    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (quad_ready !== 1'b0) begin
        fail($sformatf("quad_ready high during the drain, %0d beats outstanding", expected.size()));
        break;
      end
      if (i > 2 && quad_valid !== 1'b1) begin
        fail("held quad not offered during the drain");
        break;
      end
    end
    if (quads_accepted != accepted) fail("quad accepted during the drain");
    expect_invalidating("quad held");

    filter_pct = 100;
    waited     = 0;
    while (quads_accepted == accepted && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (quads_accepted == accepted) fail("held quad never accepted after the drain");
    else if (expected.size() != int'(beats.count))
      fail($sformatf("held quad accepted with %0d earlier beats still in the unit",
                     expected.size() - int'(beats.count)));
    drain("held quad");
    expect_idle_status("after the held quad");
    foreach (lines[i])
      if (!requested_since(earlier, lines[i]))
        fail($sformatf("held quad: line %h hit after the invalidation, expected a miss", lines[i]));
    expect_hits(quad, "quad after the held quad");
  endtask

  task automatic invalidate_writes();
    logic [287:0] quad;
    logic [38:0]  lines[$];
    logic [31:0]  status;
    longint       x, y, spacing, px[4], py[4];
    int           level;
    $display("case: writes to CTRL around an invalidation");
    quad = tile_quad(1, 52, 52);
    warm_quad(quad, "warm before the joined writes", lines);

    // Second write joins the waiting one
    hold_beats(tile_quad(1, 53, 52));
    write_invalidate();
    wait_cycles(40);
    write_invalidate();
    expect_invalidating("second write of INVALIDATE");
    filter_pct = 100;
    wait_invalidated("joined invalidation");
    expect_misses(quad, lines, "quad after the joined invalidation");
    expect_hits(quad, "quad after the joined refill");
    wait_cycles(200);
    expect_hits(quad, "quad later after the joined refill");
    expect_idle_status("after the joined invalidation");

    // A write of 0 starts none
    write_invalidate(1'b0);
    expect_idle_status("after a write of 0");
    expect_hits(quad, "quad after a write of 0");

    // A write of 0 stops none
    hold_beats(tile_quad(1, 54, 52));
    write_invalidate();
    write_invalidate(1'b0);
    expect_invalidating("write of 0 while one waits");
    filter_pct = 100;
    wait_invalidated("invalidation after a write of 0");
    expect_misses(quad, lines, "quad after a write of 0 that waited");

    // Strobe 0 low writes neither field
    reg_write(CTRL, 32'h0000_001F, 4'b1110);
    expect_idle_status("after a write with strobe 0 low");
    reg_check(CTRL);
    expect_hits(quad, "quad after a write with strobe 0 low");

    // COLLAPSE from the same write, bit 4 reads 0
    reg_write(CTRL, 32'h0000_0017);
    reg_check(CTRL);
    wait_invalidated("invalidation with COLLAPSE");
    reg_check(CTRL);
    expect_misses(quad, lines, "quad after the invalidation with COLLAPSE");
    for (int i = 0; i < 48; i++) begin
      level   = pick(0, 2);
      spacing = longint'(16 + pick(0, 15)) <<< (level + 4);
      x       = pick(0, 512 * 256 - 1);
      y       = pick(0, 512 * 256 - 1);
      px = '{x, x + spacing, x, x + spacing};
      py = '{y, y, y + spacing, y + spacing};
      send(quad_at(regs.desc[1], 1, px, py, 4'hF, 0, 24, 0, 0));
    end
    drain("quads after the COLLAPSE write");
    reg_write(CTRL, 32'h0000_0000);
  endtask

  task automatic test_invalidate();
    reset_all();
    program_desc(1, 39'h10_0000, 9, 9, 9);
    set_traffic(100, 100, 100, 2, 30);
    send(tile_quad(1, 0, 0));
    drain("first quad");
    invalidate_new_texels();
    invalidate_outstanding();
    invalidate_core_reset();
    invalidate_axi_reset();
    invalidate_held_quad();
    invalidate_writes();
    drain("end");
    expect_idle_status("end");
  endtask
