// ============================================================================
// txu_tb.sv : Bayfield-TXU top-level testbench
// ============================================================================

`timescale 1ns/1ps

module txu_tb;
  import txu_tb_ref::*;

  localparam logic [2:0] OKAY    = 3'b000;
  localparam logic [2:0] SLVERR  = 3'b010;
  localparam logic [2:0] DROPPED = 3'b100;

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    period_ns = 1.0;
  logic   clk       = 1'b0;
  logic   axi_clk   = 1'b0;
  logic   rst_n     = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle     = 0;

  // Both clocks change in one blocking step, so axi_clk rises with clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         quad_valid = 1'b0;
  logic         quad_ready;
  logic [287:0] quad_data  = '0;
  logic         filter_valid;
  logic         filter_ready = 1'b0;
  logic [639:0] filter_data;
  logic         filter_last;
  logic         miss_valid;
  logic         miss_ready;
  logic [47:0]  miss_data;
  logic         fill_valid;
  logic [511:0] fill_data;
  logic [8:0]   fill_id;
  logic         fill_credit;
  logic         s_axi_awvalid, s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid, s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid, s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid, s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid, s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [15:0]  scan_out;

  bayfield_txu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .filter_valid  (filter_valid),
    .filter_ready  (filter_ready),
    .filter_data   (filter_data),
    .filter_last   (filter_last),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_data     (miss_data),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_id       (fill_id),
    .fill_credit   (fill_credit),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  txu_tb_l1 l1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_data   (miss_data),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_id     (fill_id),
    .fill_credit (fill_credit)
  );

  txu_tb_axi axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Run settings and failures
  // ==========================================================================

  string       test_name      = "directed";
  int          seed           = 1;
  int          errors         = 0;
  int          watchdog_limit = 20000;
  longint      max_cycles     = 4000000;
  logic [63:0] random_state   = 64'd7;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns cycle %0d %s: %s", $realtime, cycle, test_name, message);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(random_state) % (high - low + 1));
  endfunction

  function automatic int chance(int pct);
    return int'(next_random(random_state) % 100) < pct;
  endfunction

  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction


  // ==========================================================================
  // Register model
  // ==========================================================================

  txu_tb_registers regs = new();

  // ==========================================================================
  // Register access
  // ==========================================================================

  bit axi_lock = 1'b0;

  task automatic take_axi();
    while (axi_lock) @(posedge axi_clk);
    axi_lock = 1'b1;
  endtask

  task automatic give_axi();
    axi_lock = 1'b0;
  endtask

  // An unaligned access starts in the current axi_clk cycle
  task automatic raw_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                           output logic [2:0] response, output longint response_cycle,
                           input bit aligned = 1'b1);
    if (aligned) @(posedge axi_clk);
    axi.request_write_address = address;
    axi.request_write_data    = data;
    axi.request_write_strobes = strobes;
    axi.write_request         = 1'b1;
    wait (!axi.write_request);
    response       = axi.write_result;
    response_cycle = axi.write_result_cycle;
    if (response == OKAY) regs.apply_write(address, data, strobes);
  endtask

  task automatic raw_read(logic [11:0] address, output logic [31:0] data,
                          output logic [2:0] response, output longint response_cycle);
    @(posedge axi_clk);
    axi.request_read_address = address;
    axi.read_request         = 1'b1;
    wait (!axi.read_request);
    data           = axi.read_result_data;
    response       = axi.read_result;
    response_cycle = axi.read_result_cycle;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    logic [2:0] response;
    longint     response_cycle;
    take_axi();
    raw_write(address, data, strobes, response, response_cycle);
    give_axi();
    if (response != OKAY)
      fail($sformatf("write of %h to %h answered %b, expected OKAY", data, address, response));
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [2:0]  response;
    logic [31:0] data;
    longint      response_cycle;
    take_axi();
    raw_read(address, data, response, response_cycle);
    give_axi();
    if (response != OKAY)
      fail($sformatf("read of %h answered %b, expected OKAY", address, response));
    else if (address != STATUS && data !== regs.value(address))
      fail($sformatf("register %h reads %h, expected %h", address, data, regs.value(address)));
  endtask

  task automatic check_all_registers();
    reg_check(CTRL);
    for (int n = 0; n < 16; n++)
      for (int r = 0; r < 3; r++)
        reg_check(12'(12'h100 + 16 * n + 4 * r));
  endtask

  // STATUS bits: INVALIDATING, COMMIT, BUSY
  task automatic check_status(logic [2:0] expected);
    logic [2:0]  response;
    logic [31:0] data;
    longint      response_cycle;
    take_axi();
    raw_read(STATUS, data, response, response_cycle);
    give_axi();
    if (response != OKAY || data !== {29'd0, expected})
      fail($sformatf("STATUS reads %h (%b), expected %h", data, response, expected));
  endtask

  // The shadow base after a reset is not visible, so take the committed one
  task automatic adopt_base(int n);
    logic [2:0]  response;
    logic [31:0] low, high;
    longint      response_cycle;
    take_axi();
    raw_read(12'(12'h100 + 16 * n), low, response, response_cycle);
    raw_read(12'(12'h104 + 16 * n), high, response, response_cycle);
    give_axi();
    regs.desc[n].base = {high[6:0], low};
  endtask

  task automatic program_desc(int n, logic [38:0] base, int wl, int hl, int last);
    logic [11:0] address;
    address = 12'(12'h100 + 16 * n);
    reg_write(address, base[31:0]);
    reg_write(address + 12'h4, {25'd0, base[38:32]});
    reg_write(address + 12'h8, {20'd0, 4'(last), 4'(hl), 4'(wl)});
  endtask

  // ==========================================================================
  // Quad driver
  // ==========================================================================

  typedef struct {
    logic [640:0] beat;
    logic [640:0] golden;
    bit           has_golden;
    int           quad;
    longint       accepted;
  } expected_t;

  logic [287:0] quad_queue[$];
  expected_t    expected[$];
  logic [640:0] golden_beats[$];
  bit           use_golden     = 1'b0;
  bit           quads_paused   = 1'b0;
  int           quad_pct       = 100;
  int           filter_pct     = 100;
  int           quads_accepted = 0;
  int           beats_seen     = 0;
  longint       last_accept    = 0;
  longint       last_beat      = 0;
  longint       prior_beat     = 0;
  int           measure_from   = -1;
  longint       measure_start  = 0;
  longint       measure_end    = 0;
  int           fixed_latency  = -1;
  bit           check_latency  = 1'b0;
  int           core_reset_cycles = 0;
  int           since_release  = 0;

  function automatic void accept_quad(logic [287:0] quad);
    beats_t    beats;
    expected_t entry;
    beats = quad_beats(quad, regs.desc[quad[259:256]], int'(regs.collapse));
    if (quads_accepted == measure_from) measure_start = cycle;
    for (int b = 0; b < int'(beats.count); b++) begin
      entry.beat       = (b == 0) ? beats.beat0 : beats.beat1;
      entry.quad       = quads_accepted;
      entry.accepted   = cycle;
      entry.has_golden = use_golden;
      entry.golden     = '0;
      if (use_golden) begin
        if (golden_beats.size() == 0) begin
          fail($sformatf("quad %0d gives more beats than the golden file holds", quads_accepted));
          entry.has_golden = 1'b0;
        end else begin
          entry.golden = golden_beats.pop_front();
          if (entry.golden !== entry.beat)
            fail($sformatf("golden and reference disagree on quad %0d beat %0d: golden %s",
                           quads_accepted, b, describe(entry.beat, entry.golden)));
        end
      end
      expected.push_back(entry);
    end
    quads_accepted++;
    last_accept = cycle;
  endfunction

  always @(posedge clk) begin
    if (quad_valid && quad_ready && rst_n)
      accept_quad(quad_data);
    if (!quad_valid || quad_ready) begin
      if (!quads_paused && quad_queue.size() > 0 && chance(quad_pct)) begin
        quad_valid <= 1'b1;
        quad_data  <= quad_queue.pop_front();
      end else begin
        quad_valid <= 1'b0;
        quad_data  <= {9{next_random(random_state)}};
      end
    end
  end

  task automatic finish_run();
    int total;
    repeat (4) @(posedge clk);
    total = errors + l1.errors + axi.errors;
    $display("summary: test %s, %0d quads, %0d beats, %0d misses, %0d fills, %0d cycles",
             test_name, quads_accepted, beats_seen, l1.requests, l1.fills, cycle);
    if (total == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL %0d errors", total);
    $finish(0);
  endtask

  task automatic send(logic [287:0] quad);
    quad_queue.push_back(quad);
  endtask

  task automatic pause_quads();
    quads_paused = 1'b1;
    @(posedge clk);
    while (quad_valid) @(posedge clk);
  endtask

  task automatic resume_quads();
    quads_paused = 1'b0;
  endtask

  // ==========================================================================
  // Beat monitor
  // ==========================================================================

  function automatic string slot_text(logic [39:0] slot);
    return $sformatf("w%0d t%h", slot[39:32], slot[31:0]);
  endfunction

  function automatic string describe(logic [640:0] want, logic [640:0] seen);
    string text;
    int    shown;
    text  = "";
    shown = 0;
    if (want[640] !== seen[640])
      text = $sformatf("last %b seen %b; ", want[640], seen[640]);
    for (int s = 0; s < 16 && shown < 4; s++) begin
      if (want[40*s +: 40] !== seen[40*s +: 40]) begin
        text = {text, $sformatf("slot %0d %s seen %s; ", s, slot_text(want[40*s +: 40]),
                                slot_text(seen[40*s +: 40]))};
        shown++;
      end
    end
    return text;
  endfunction

  logic         held_filter = 1'b0;
  logic [640:0] held_beat   = '0;
  longint       last_fill   = 0;

  always @(posedge clk)
    if (rst_n && fill_valid) last_fill = cycle;

  always @(posedge clk) begin
    expected_t entry;
    if (!rst_n) begin
      expected.delete();
      held_filter = 1'b0;
      core_reset_cycles++;
      since_release = 0;
      if (core_reset_cycles > 4 && (quad_ready !== 1'b0 || filter_valid !== 1'b0))
        fail($sformatf("quad_ready %b, filter_valid %b during core reset", quad_ready, filter_valid));
    end else begin
      core_reset_cycles = 0;
      since_release++;
      if (since_release <= 2 && (quad_ready === 1'b1 || filter_valid === 1'b1))
        fail("quad_ready or filter_valid high before the synchronized release");
      if ($isunknown({quad_ready, filter_valid}))
        fail("quad_ready or filter_valid unknown after reset");
      if (held_filter) begin
        if (filter_valid !== 1'b1)
          fail("filter_valid fell before the beat was taken");
        else if ({filter_last, filter_data} !== held_beat)
          fail($sformatf("held beat changed: %s", describe(held_beat, {filter_last, filter_data})));
      end
      if (filter_valid === 1'b1 && $isunknown({filter_last, filter_data}))
        fail("filter_data or filter_last unknown while filter_valid");

      if (filter_valid && filter_ready) begin
        beats_seen++;
        prior_beat = last_beat;
        last_beat  = cycle;
        if (expected.size() == 0) begin
          fail("beat with no quad outstanding");
        end else begin
          entry = expected.pop_front();
          if ({filter_last, filter_data} !== entry.beat)
            fail($sformatf("quad %0d: beat differs from the reference: %s", entry.quad,
                           describe(entry.beat, {filter_last, filter_data})));
          if (entry.has_golden && {filter_last, filter_data} !== entry.golden)
            fail($sformatf("quad %0d: beat differs from the golden beat: %s", entry.quad,
                           describe(entry.golden, {filter_last, filter_data})));
          if (entry.beat[640] && measure_from >= 0 && entry.quad >= measure_from) begin
            measure_end = cycle;
            if (check_latency) begin
              if (fixed_latency < 0) fixed_latency = int'(cycle - entry.accepted);
              else if (cycle - entry.accepted != fixed_latency)
                fail($sformatf("quad %0d latency %0d cycles, earlier quads %0d", entry.quad,
                               cycle - entry.accepted, fixed_latency));
            end
          end
        end
      end
      held_filter = filter_valid && !filter_ready;
      held_beat   = {filter_last, filter_data};
    end
    filter_ready <= chance(filter_pct);
  end

  // ==========================================================================
  // Ports in reset
  // ==========================================================================

  // From the first edge at which a reset is low, the ports that it covers
  // offer nothing. A reset may fall between edges or at one, so the ports
  // are judged at the falling edge of clk, once the reset was already low
  // at the falling edge before the last rising edge of its clock.
  bit   resets_armed = 1'b0;
  logic core_low     = 1'b0;
  logic axi_low      = 1'b0;

  always @(posedge rst_n) resets_armed = 1'b1;

  always @(negedge clk) begin
    if (resets_armed && !rst_n && core_low &&
        (quad_ready === 1'b1 || filter_valid === 1'b1 || miss_valid === 1'b1 || fill_credit === 1'b1))
      fail($sformatf("core reset: quad_ready %b filter_valid %b miss_valid %b fill_credit %b after an edge with rst_n low",
                     quad_ready, filter_valid, miss_valid, fill_credit));
    core_low = !rst_n;
    if (axi_clk) begin
      if (resets_armed && !axi_rst_n && axi_low &&
          (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1 ||
           s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
        fail($sformatf("AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b after an edge with axi_rst_n low",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end else begin
      axi_low = !axi_rst_n;
    end
  end

  // ==========================================================================
  // Quad port checks and watchdog
  // ==========================================================================

  logic         held_quad      = 1'b0;
  logic [287:0] held_quad_data = '0;
  longint       quiet_cycles   = 0;

  always @(posedge clk) begin
    if (held_quad && (!quad_valid || quad_data != held_quad_data))
      fail("testbench dropped or changed a quad before it was taken");
    held_quad      = quad_valid && !quad_ready;
    held_quad_data = quad_data;

    if (!rst_n || (quad_valid && quad_ready) || (filter_valid && filter_ready) ||
        (expected.size() == 0 && !quad_valid))
      quiet_cycles = 0;
    else
      quiet_cycles++;
    if (quiet_cycles > watchdog_limit) begin
      fail($sformatf("hang: no beat or quad taken for %0d cycles, %0d beats outstanding",
                     watchdog_limit, expected.size()));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      finish_run();
    end
    if (errors > 20) finish_run();
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    while (l1.credits != 2 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (l1.credits != 2)
      fail($sformatf("%0d fill credits after core reset, expected 2", l1.credits));
  endtask

  task automatic reset_all();
    rst_n     <= 1'b0;
    axi_rst_n <= 1'b0;
    regs.clear();
    wait_cycles(12);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_credits();
  endtask

  // Queued quads count unless the driver is paused
  task automatic drain(string step, int limit = 200000);
    int waited;
    waited = 0;
    while (((quad_queue.size() != 0 && !quads_paused) || quad_valid || expected.size() != 0 ||
            !l1.idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: not drained after %0d cycles (%0d beats, %0d requests outstanding)",
                     step, limit, expected.size(), l1.outstanding.size()));
    wait_cycles(4);
  endtask

  task automatic set_collapse(int distance);
    pause_quads();
    drain("collapse change");
    reg_write(CTRL, 32'(distance));
    wait_cycles(8);
    resume_quads();
  endtask

  task automatic set_traffic(int quad_percent, int filter_percent, int miss_percent,
                             int latency_low, int latency_high);
    quad_pct       = quad_percent;
    filter_pct     = filter_percent;
    l1.ready_pct   = miss_percent;
    l1.latency_min = latency_low;
    l1.latency_max = latency_high;
  endtask

  task automatic wait_requests(int count, int limit = 5000);
    int waited;
    waited = 0;
    while (l1.outstanding.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (l1.outstanding.size() < count)
      fail($sformatf("%0d requests outstanding, expected %0d", l1.outstanding.size(), count));
  endtask

  // ==========================================================================
  // Quad builders
  // ==========================================================================

  // Pixel p's taps start at texel (x[p], y[p]) of the given level
  function automatic logic [287:0] block_quad(int n, int level, int x[4], int y[4],
                                              logic [3:0] mask);
    longint px[4], py[4];
    for (int p = 0; p < 4; p++) begin
      px[p] = (longint'(x[p]) * 256 + 64 + 128) <<< level;
      py[p] = (longint'(y[p]) * 256 + 192 + 128) <<< level;
    end
    return quad_at(regs.desc[n], n, px, py, mask, 4 * level, 4 * level, 0, 0);
  endfunction

  function automatic logic [287:0] tile_quad(int n, int tile_x, int tile_y);
    int x[4], y[4];
    for (int p = 0; p < 4; p++) begin
      x[p] = 4 * tile_x + (p & 1);
      y[p] = 4 * tile_y + (p >> 1);
    end
    return block_quad(n, 0, x, y, 4'hF);
  endfunction

  function automatic logic [287:0] same_quad(int n, int x, int y, logic [3:0] mask);
    int xs[4], ys[4];
    for (int p = 0; p < 4; p++) begin
      xs[p] = x;
      ys[p] = y;
    end
    return block_quad(n, 0, xs, ys, mask);
  endfunction

  // Line groups of 2, 2, 1 and 1 fetches around the corner of tile (t, u)
  function automatic logic [287:0] groups_2211(int n, int t, int u);
    int x[4], y[4];
    x = '{4 * t + 3, 4 * t + 3, 4 * t + 3, 4 * t + 3};
    y = '{4 * u + 3, 4 * u + 2, 4 * u + 3, 4 * u + 3};
    return block_quad(n, 0, x, y, 4'b0011);
  endfunction

  // Two line groups of 3 fetches, in tiles (a, b) and (c, d)
  function automatic logic [287:0] groups_33(int n, int a, int b, int c, int d);
    int x[4], y[4];
    x = '{4 * a, 4 * a, 4 * c, 4 * c};
    y = '{4 * b, 4 * b + 1, 4 * d, 4 * d + 1};
    return block_quad(n, 0, x, y, 4'hF);
  endfunction

  // One line group of 6 fetches in tile (c, d)
  function automatic logic [287:0] group_6(int n, int c, int d);
    int x[4], y[4];
    x = '{4 * c + 1, 4 * c + 1, 4 * c + 1, 4 * c + 1};
    y = '{4 * d, 4 * d + 1, 4 * d, 4 * d};
    return block_quad(n, 0, x, y, 4'hF);
  endfunction

  // Line groups of 8 and 2 fetches in tiles (c, d) and (c + 1, d)
  function automatic logic [287:0] groups_82(int n, int c, int d);
    int x[4], y[4];
    x = '{4 * c + 1, 4 * c + 1, 4 * c + 3, 4 * c + 1};
    y = '{4 * d, 4 * d + 2, 4 * d + 2, 4 * d};
    return block_quad(n, 0, x, y, 4'hF);
  endfunction

  // Line groups of 7 and 3 fetches in tiles (c, d) and (c + 1, d)
  function automatic logic [287:0] groups_73(int n, int c, int d);
    int x[4], y[4];
    x = '{4 * c + 1, 4 * c, 4 * c + 3, 4 * c + 3};
    y = '{4 * d, 4 * d + 2, 4 * d + 1, 4 * d};
    return block_quad(n, 0, x, y, 4'hF);
  endfunction

  // Pixels 0 to 3 cover words 4 to 7 of tiles (c, d), (c + 2, d), (c + 1, d)
  // and (c + 4, d), giving groups of 4 fetches on the same banks except for
  // the third, which is in the other bank half
  function automatic logic [287:0] groups_4444(int n, int c, int d, logic [3:0] mask);
    int x[4], y[4];
    x = '{4 * c + 1, 4 * c + 9, 4 * c + 5, 4 * c + 17};
    y = '{4 * d + 2, 4 * d + 2, 4 * d + 2, 4 * d + 2};
    return block_quad(n, 0, x, y, mask);
  endfunction

  // Level pinned by the bounds, in quarters of a level
  function automatic logic [287:0] pinned_quad(int n, int x, int y, int quarters,
                                               logic [3:0] mask);
    longint px[4], py[4];
    for (int p = 0; p < 4; p++) begin
      px[p] = longint'(x) * 256 + 77 + 300 * (p & 1);
      py[p] = longint'(y) * 256 + 150 + 300 * (p >> 1);
    end
    return quad_at(regs.desc[n], n, px, py, mask, quarters, quarters, 0, 0);
  endfunction

  // ==========================================================================
  // Random quads
  // ==========================================================================

  int random_descs = 6;

  function automatic logic [31:0] random_coordinate(longint position, int size_log);
    int extra;
    if (chance(3)) begin
      case (pick(0, 7))
        0: return 32'h0000_0000;
        1: return 32'h8000_0000;
        2: return 32'h0000_0001 + pick(0, 1000);
        3: return 32'h7F80_0000;
        4: return 32'hFF80_0000;
        5: return 32'h7FC0_0000 | pick(0, 255);
        6: return {1'b1, 8'hFF, 23'h40_0000};
        default: return {1'(pick(0, 1)), 8'(pick(100, 160)), 23'(next_random(random_state))};
      endcase
    end
    if (chance(25) && position > -(64'sd1 <<< 17) && position < (64'sd1 <<< 17)) begin
      extra = pick(1, 6);
      return fp32_of((position <<< extra) + pick(0, (1 << extra) - 1), -(size_log + 8 + extra));
    end
    return fp32_of(position, -(size_log + 8));
  endfunction

  function automatic logic [287:0] random_quad();
    int          n, exponent, fraction, size_x, size_y;
    longint      spacing_x, spacing_y, jitter, origin_x, origin_y, px[4], py[4];
    logic [31:0] u[4], v[4];
    logic [3:0]  mask;
    logic [7:0]  bias;
    int          min_lod, max_lod;
    desc_t       desc;

    n      = pick(0, random_descs - 1);
    desc   = regs.desc[n];
    size_x = 1 << desc.wl;
    size_y = 1 << desc.hl;

    exponent  = pick(-4, int'(desc.last) + 1);
    fraction  = pick(0, 15);
    spacing_x = longint'(16 + fraction) <<< (4 + exponent);
    spacing_y = chance(80) ? spacing_x : longint'(16 + pick(0, 15)) <<< (4 + pick(-4, 3));
    jitter    = spacing_x / 4 + 1;
    origin_x  = longint'(pick(0, 2 * size_x * 256)) - longint'(size_x) * 128;
    origin_y  = longint'(pick(0, 2 * size_y * 256)) - longint'(size_y) * 128;
    if (chance(5)) origin_x = longint'(next_random(random_state)) - (64'sd1 <<< 31);
    px[0] = origin_x;
    py[0] = origin_y;
    px[1] = origin_x + spacing_x + pick(0, 2 * int'(jitter)) - jitter;
    py[1] = origin_y + pick(0, 2 * int'(jitter)) - jitter;
    px[2] = origin_x + pick(0, 2 * int'(jitter)) - jitter;
    py[2] = origin_y + spacing_y;
    px[3] = origin_x + spacing_x;
    py[3] = origin_y + spacing_y;
    for (int p = 0; p < 4; p++) begin
      u[p] = random_coordinate(px[p], int'(desc.wl));
      v[p] = random_coordinate(py[p], int'(desc.hl));
    end

    mask    = chance(80) ? 4'hF : chance(85) ? 4'(pick(0, 15)) : 4'h0;
    bias    = chance(70) ? 8'd0 : chance(80) ? 8'(pick(-40, 40)) : 8'(pick(0, 255));
    min_lod = chance(75) ? 0 : pick(0, 63);
    max_lod = chance(75) ? 63 : pick(0, 63);
    return make_quad(u, v, n, mask, bias, min_lod, max_lod, pick(0, 3), pick(0, 3));
  endfunction

  task automatic random_setup();
    program_desc(0, 39'h0000_1000, 6, 6, 6);
    program_desc(1, 39'h0001_0000, 8, 7, 7);
    program_desc(2, 39'h0010_0000, 11, 11, 11);
    program_desc(3, 39'h7F_0020_0000, 15, 4, 15);
    program_desc(4, 39'h0000_0800, pick(0, 3), pick(0, 3), pick(0, 3));
    program_desc(5, 39'h7F_FFFF_FF00, 7, 7, 5);
    set_collapse(pick(0, 15));
  endtask

  task automatic random_traffic_settings();
    set_traffic(pick(20, 100), pick(15, 100), pick(15, 100), pick(1, 10), pick(10, 80));
    if (chance(20)) set_traffic(100, 100, 100, 1, 4);
  endtask

  // A used descriptor is rewritten with the quads paused, so that quads accepted
  // in the window between the copy and the write response never occur.
  task automatic rewrite_used_desc();
    int n;
    n = pick(0, random_descs - 1);
    pause_quads();
    program_desc(n, {7'(pick(0, 127)), 32'(next_random(random_state)) & 32'h00FF_F000},
                 pick(0, 12), pick(0, 12), pick(0, 12));
    resume_quads();
  endtask

  task automatic write_unused_desc();
    int n;
    n = pick(8, 15);
    program_desc(n, {7'(pick(0, 127)), 32'(next_random(random_state))},
                 pick(0, 15), pick(0, 15), pick(0, 15));
    reg_check(12'(12'h108 + 16 * n));
  endtask

  task automatic random_traffic(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 400 == 0) random_traffic_settings();
      if (chance(1) && chance(25)) set_collapse(pick(0, 15));
      if (chance(1) && chance(20)) rewrite_used_desc();
      if (chance(1) && chance(40)) write_unused_desc();
      if (chance(1) && chance(30)) reg_check(12'(12'h100 + 16 * pick(0, 15) + 4 * pick(0, 2)));
      send(random_quad());
      while (quad_queue.size() > 4) @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  task automatic directed_partner_way();
    $display("case: fill beside a live partner way, fills in reverse order");
    send(tile_quad(1, 3, 0));
    drain("first line of set 3");
    send(tile_quad(1, 3, 1));
    drain("second line of set 3");
    send(tile_quad(1, 3, 0));
    send(tile_quad(1, 3, 1));
    drain("both lines again");

    l1.hold  = 1'b1;
    l1.order = l1.ORDER_NEWEST;
    send(tile_quad(1, 3, 2));
    send(tile_quad(1, 3, 3));
    wait_requests(2);
    l1.hold = 1'b0;
    drain("reverse fills");
    l1.order = l1.ORDER_RANDOM;

    for (int ty = 0; ty < 4; ty++) send(tile_quad(1, 3, ty));
    drain("four lines of set 3");
    send(tile_quad(1, 3, 4));
    drain("fifth line of set 3");
    for (int ty = 4; ty >= 0; ty--) send(tile_quad(1, 3, ty));
    drain("five lines of set 3");
  endtask

  task automatic directed_same_set();
    $display("case: two misses in one set in one cycle");
    send(same_quad(1, 41, 43, 4'hF));
    drain("vertical straddle");
    send(same_quad(1, 47, 51, 4'hF));
    drain("straddle of four tiles");
    for (int t = 20; t < 28; t++) send(same_quad(1, 4 * t + 1, 4 * 20 + 3, 4'hF));
    drain("straddles back to back");
    send(same_quad(1, 41, 43, 4'hF));
    send(same_quad(1, 47, 51, 4'hF));
    for (int t = 20; t < 28; t++) send(same_quad(1, 4 * t + 1, 4 * 20 + 3, 4'hF));
    drain("straddles again");
  endtask

  task automatic directed_order();
    $display("case: groups of 2, 2, 1, 1 ahead of two groups of 3");
    set_traffic(100, 100, 100, 2, 20);
    for (int pass = 0; pass < 2; pass++) begin
      send(groups_2211(1, 2, 30));
      send(groups_33(1, 5, 30, 6, 30));
      drain("order pair");
    end
    for (int pass = 0; pass < 2; pass++) begin
      send(groups_2211(1, 2, 32));
      for (int i = 0; i < 10; i++) send(groups_33(1, 5 + 2 * i, 33, 6 + 2 * i, 33));
      drain("2211 and ten 33 windows");
    end
    send(groups_2211(1, 40, 40));
    for (int i = 0; i < 10; i++) send(groups_33(1, 44 + 2 * i, 41, 45 + 2 * i, 42));
    drain("cold 2211 and ten 33 windows");
  endtask

  task automatic directed_two_windows();
    $display("case: two windows in one issue cycle");
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 4; i++) begin
        send(same_quad(1, 4 * (2 * i), 4 * 50, 4'hF));
        send(group_6(1, 2 * i + 1, 51));
      end
      drain("pairs of windows");
    end
  endtask

  // The second group sits in the other bank half and does not fit beside the
  // first, so part of it must stay pending for the next cycle
  task automatic directed_wide_groups();
    $display("case: groups of 8 and 2, 7 and 3 across two bank halves");
    for (int pass = 0; pass < 2; pass++) begin
      send(groups_82(1, 80, 80));
      drain("groups of 8 and 2");
      send(groups_73(1, 82, 80));
      drain("groups of 7 and 3");
    end
    for (int i = 0; i < 4; i++) begin
      send(groups_82(1, 80, 80));
      send(groups_73(1, 82, 80));
      send(groups_82(1, 84 + 2 * i, 81));
      send(groups_73(1, 84 + 2 * i, 82));
    end
    drain("wide groups back to back");
  endtask

  // A lone miss into an idle unit, so that issue is not yet held when the
  // fill arrives. Counted from the edge that samples fill_valid: hold at 1,
  // hold seen at 2, tag read at 3, merge at 4, write at 5, replay enabled at
  // 6, replay in stage 1 at 7, output register at 12, beat taken at 13.
  localparam int FILL_TO_BEAT = 13;

  task automatic directed_fill_latency();
    longint latency;
    $display("case: fill to beat latency of a lone miss");
    drain("idle before lone misses");
    for (int i = 0; i < 8; i++) begin
      set_traffic(100, 100, 100, 2 + i, 2 + i);
      send(tile_quad(1, 100 + i, 100 + i % 2));
      drain("lone miss");
      latency = last_beat - last_fill;
      if (latency != FILL_TO_BEAT)
        fail($sformatf("lone miss %0d: beat %0d cycles after its fill, expected %0d", i,
                       latency, FILL_TO_BEAT));
    end
    set_traffic(100, 100, 100, 2, 30);
  endtask

  // Lone hits, timed from acceptance to beat. A single group issues in one
  // cycle. Groups of 4, 4 and 4 need two: the second group shares all
  // four banks with the first and waits, then issues beside the third group,
  // which is in the other bank half and fits exactly in the 4 lanes left.
  task automatic directed_issue_cycles();
    longint single, triple;
    $display("case: issue cycles of lone windows");
    send(tile_quad(1, 60, 60));
    send(groups_4444(1, 60, 60, 4'hF));
    send(groups_4444(1, 59, 60, 4'hF));
    drain("warm lines");
    for (int i = 0; i < 4; i++) begin
      send(tile_quad(1, 60, 60));
      drain("lone single group");
      single = last_beat - last_accept;
      send(groups_4444(1, 60, 60, 4'b0111));
      drain("lone groups of 4, 4 and 4");
      triple = last_beat - last_accept;
      if (triple != single + 1)
        fail($sformatf("groups of 4, 4 and 4: beat %0d cycles after acceptance, one group: %0d",
                       triple, single));
    end

    // The first quad takes window slot 0 and frees it after the second is in
    // slot 1, so the third can land in slot 0 behind an older window. The
    // second quad has three groups on the same banks and issues one a cycle.
    // The third quad's first group can issue beside the last of them, as B,
    // and its second group in the next cycle. Its beat is then due one cycle
    // after the second quad's, or as for a lone window if that is later. The
    // gap before the third quad moves its arrival across that cycle.
    for (int gap = 0; gap < 4; gap++) begin
      int     accepted;
      longint due;
      send(tile_quad(1, 60, 60));
      send(groups_4444(1, 60, 60, 4'b1011));
      accepted = quads_accepted + 2;
      while (quads_accepted < accepted) @(posedge clk);
      wait_cycles(gap);
      send(groups_4444(1, 59, 60, 4'b0011));
      drain("window behind an older one");
      due = last_accept + single + 1;
      if (prior_beat + 1 > due) due = prior_beat + 1;
      if (last_beat != due)
        fail($sformatf("window behind an older one, gap %0d: beat at cycle %0d, expected %0d",
                       gap, last_beat, due));
    end
  endtask

  // Issue cycles of a lone window of level 0 taps away from the borders,
  // following the select loop with no window B
  function automatic int lone_issue_cycles(int x[4], int y[4], logic [3:0] mask);
    logic [38:0] group_line[16];
    int          group_first[16], group_size[16], group_bank[16][8], order[16];
    logic [7:0]  pending[16];
    int          groups, cycles;

    groups = 0;
    for (int s = 0; s < 16; s++) begin
      int          tx, ty, word, g;
      logic [38:0] line;
      bit          seen;
      if (!mask[s / 4]) continue;
      tx   = x[s / 4] + (s & 1);
      ty   = y[s / 4] + ((s >> 1) & 1);
      line = tile_line(tx >> 2, ty >> 2);
      word = 2 * (ty & 3) + ((tx >> 1) & 1);
      g    = groups;
      for (int h = 0; h < groups; h++)
        if (group_line[h] == line) g = h;
      if (g == groups) begin
        group_line[g]  = line;
        group_first[g] = s;
        group_size[g]  = 0;
        groups++;
      end
      seen = 1'b0;
      for (int f = 0; f < group_size[g]; f++)
        if (group_bank[g][f] == 8 * int'(line[0]) + word) seen = 1'b1;
      if (!seen) begin
        group_bank[g][group_size[g]] = 8 * int'(line[0]) + word;
        group_size[g]++;
      end
    end

    // Largest first, then lowest first slot
    for (int g = 0; g < groups; g++) order[g] = g;
    for (int g = 0; g < groups; g++)
      for (int h = g + 1; h < groups; h++)
        if (group_size[order[h]] > group_size[order[g]] ||
            (group_size[order[h]] == group_size[order[g]] &&
             group_first[order[h]] < group_first[order[g]])) begin
          int swap;
          swap     = order[g];
          order[g] = order[h];
          order[h] = swap;
        end
    for (int g = 0; g < groups; g++) pending[g] = 8'((1 << group_size[order[g]]) - 1);

    cycles = 0;
    for (int g = 0; g < groups; g++) begin
      while (pending[g] != 0) begin
        logic [15:0] used;
        int          issued;
        cycles++;
        used   = '0;
        issued = 0;
        for (int f = 0; f < 8; f++)
          if (pending[g][f]) begin
            used[group_bank[order[g]][f]] = 1'b1;
            issued++;
          end
        pending[g] = 8'd0;
        if (g + 1 < groups)
          for (int f = 0; f < group_size[order[g + 1]]; f++)
            if (pending[g + 1][f] && !used[group_bank[order[g + 1]][f]] && issued < 8) begin
              pending[g + 1][f] = 1'b0;
              issued++;
            end
      end
    end
    return cycles;
  endfunction

  // Lone random windows over up to nine tiles, each timed on its second pass
  // if every line hits
  task automatic directed_lone_windows(int count);
    int         x[4], y[4], cycles, tile_x, tile_y, requests;
    logic [3:0] mask;
    longint     single;
    $display("case: issue cycles of random lone windows");
    send(tile_quad(1, 60, 60));
    drain("warm single group");
    send(tile_quad(1, 60, 60));
    drain("lone single group");
    single = last_beat - last_accept;
    for (int i = 0; i < count; i++) begin
      tile_x = pick(64, 120);
      tile_y = pick(64, 120);
      mask   = 4'(pick(1, 15));
      for (int p = 0; p < 4; p++) begin
        x[p] = 4 * tile_x + pick(2, 8);
        y[p] = 4 * tile_y + pick(2, 8);
      end
      cycles = lone_issue_cycles(x, y, mask);
      send(block_quad(1, 0, x, y, mask));
      drain("random window, cold");
      requests = l1.requests;
      send(block_quad(1, 0, x, y, mask));
      drain("random window");
      if (l1.requests == requests && last_beat - last_accept != single + cycles - 1)
        fail($sformatf("lone window %0d of %0d issue cycles: beat %0d cycles after acceptance, expected %0d",
                       i, cycles, last_beat - last_accept, single + cycles - 1));
    end
  endtask

  task automatic directed_empty_masks();
    $display("case: quads without pixels");
    send(same_quad(1, 9, 9, 4'h0));
    drain("empty bilinear quad");
    send(pinned_quad(1, 20, 20, 2, 4'h0));
    drain("empty trilinear quad");
    send(pinned_quad(1, 20, 20, 2, 4'hF));
    send(pinned_quad(1, 20, 20, 2, 4'h0));
    send(same_quad(1, 9, 9, 4'h0));
    send(tile_quad(1, 3, 0));
    for (int i = 0; i < 12; i++) send(pinned_quad(1, 20 + i, 20, 2 * (i % 3), 4'h0));
    send(pinned_quad(1, 100, 100, 6, 4'b1001));
    drain("empty quads mixed");

    l1.hold = 1'b1;
    send(tile_quad(1, 60, 60));
    send(pinned_quad(1, 20, 20, 2, 4'h0));
    send(same_quad(1, 9, 9, 4'h0));
    wait_requests(1);
    wait_cycles(50);
    l1.hold = 1'b0;
    drain("empty quads behind a miss");
  endtask

  task automatic directed_desc_rewrite();
    logic [2:0] response;
    longint     response_cycle;
    bit         answered;
    $display("case: descriptor rewritten while its quads wait behind misses");
    program_desc(3, 39'h30_0000, 6, 6, 6);
    l1.hold = 1'b1;
    send(tile_quad(3, 1, 1));
    send(tile_quad(3, 2, 1));
    send(pinned_quad(3, 17, 9, 5, 4'hF));
    send(tile_quad(3, 3, 2));
    while (quad_queue.size() != 0 || quad_valid) @(posedge clk);
    pause_quads();
    wait_requests(1);

    answered = 1'b0;
    take_axi();
    raw_write(12'h130, 32'h38_0000, 4'hF, response, response_cycle);
    raw_write(12'h134, 32'h0, 4'hF, response, response_cycle);
    fork
      begin
        raw_write(12'h138, 32'h0000_0367, 4'hF, response, response_cycle);
        answered = 1'b1;
      end
      begin
        int waited;
        waited = 0;
        while (!answered && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
        if (!answered) begin
          fail("DESC_SIZE write not answered while older quads wait for fills");
          l1.hold = 1'b0;
        end
      end
    join
    give_axi();
    if (response != OKAY) fail($sformatf("DESC_SIZE write answered %b", response));
    reg_check(12'h130);
    reg_check(12'h134);
    reg_check(12'h138);

    send(tile_quad(3, 1, 1));
    send(tile_quad(3, 2, 1));
    send(pinned_quad(3, 17, 9, 5, 4'hF));
    resume_quads();
    wait_cycles(30);
    l1.hold = 1'b0;
    drain("descriptor rewrite");
  endtask

  task automatic directed_stray_fill();
    int waited;
    $display("case: fill for a way without a pending fill");
    l1.send_stray({7'd3, 2'd0});
    waited = 0;
    while (!l1.idle() && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (!l1.idle()) fail("credit of a dropped fill not returned");
    for (int ty = 0; ty < 5; ty++) send(tile_quad(1, 3, ty));
    drain("lines of set 3 after a dropped fill");
  endtask

  task automatic directed_reset_with_fills();
    $display("case: fills outstanding across a core reset");
    l1.hold = 1'b1;
    for (int i = 0; i < 6; i++) send(tile_quad(1, 70 + i, 70));
    wait_requests(2);
    wait_cycles(20);
    rst_n <= 1'b0;
    @(posedge clk);
    regs.clear();
    quad_queue.delete();
    wait_cycles(12);
    l1.hold = 1'b0;
    rst_n <= 1'b1;
    wait_credits();
    program_desc(1, 39'h10_0000, 9, 9, 9);
    for (int i = 0; i < 6; i++) send(tile_quad(1, 70 + i, 70));
    for (int i = 0; i < 6; i++) send(tile_quad(1, 70 + i, 71));
    drain("after a core reset with fills outstanding");
  endtask

  // Each reset alone after an odd and an even count of writes
  task automatic directed_reset_registers();
    logic [2:0]  response;
    logic [31:0] data;
    longint      response_cycle;
    $display("case: each reset alone after writes");
    for (int round = 0; round < 2; round++) begin
      program_desc(5, 39'h55_1234_5000, 5, 4, 3);
      program_desc(6, 39'h0A_0000_2000, 3, 9, 2);
      if (round == 0) reg_write(CTRL, 32'h5);
      rst_n <= 1'b0;
      @(posedge clk);
      regs.clear();
      wait_cycles(8);
      take_axi();
      raw_write(CTRL, 32'hA, 4'hF, response, response_cycle);
      if (response != SLVERR) fail($sformatf("write during core reset answered %b", response));
      raw_read(12'h158, data, response, response_cycle);
      if (response != SLVERR) fail($sformatf("read during core reset answered %b", response));
      give_axi();
      regs.clear();
      wait_cycles(4);
      rst_n <= 1'b1;
      wait_credits();
      check_all_registers();

      program_desc(5, 39'h55_1234_5000, 5, 4, 3);
      reg_write(CTRL, 32'h7);
      program_desc(6, 39'h0A_0000_2000, 3, 9, 2);
      if (round == 1) reg_write(12'h1F0, 32'h1234);
      axi_rst_n <= 1'b0;
      repeat (10) @(posedge axi_clk);
      axi_rst_n <= 1'b1;
      wait_cycles(8);
      check_all_registers();
      send(tile_quad(5, 1, 1));
      send(tile_quad(6, 0, 3));
      drain("traffic after an AXI reset");
      set_collapse(0);
    end
    program_desc(1, 39'h10_0000, 9, 9, 9);
  endtask

  // ==========================================================================
  // Replacement and fill timing cases
  // ==========================================================================

  txu_tb_cache_set cache_sets[128];

  // Tile (x, y) of descriptor 1 at level 0 is line base + 128 y + x, in set x
  function automatic logic [38:0] tile_line(int tile_x, int tile_y);
    return 39'(64'h10_0000 + 128 * tile_y + tile_x);
  endfunction

  // Rows 3 of tile (x, y) and 0 to 1 of tile (x, y + 1): groups of 4 and 2
  function automatic logic [287:0] vertical_quad(int n, int tile_x, int tile_y);
    int x[4], y[4];
    x = '{4 * tile_x, 4 * tile_x + 1, 4 * tile_x, 4 * tile_x + 1};
    y = '{4 * tile_y + 3, 4 * tile_y + 3, 4 * tile_y + 4, 4 * tile_y + 4};
    return block_quad(n, 0, x, y, 4'hF);
  endfunction

  // Columns 2 to 3 of tile (x, y) and 0 of tile (x + 1, y): groups of 3 and 3
  function automatic logic [287:0] horizontal_quad(int n, int tile_x, int tile_y);
    int x[4], y[4];
    x = '{4 * tile_x + 2, 4 * tile_x + 3, 4 * tile_x + 2, 4 * tile_x + 3};
    y = '{4 * tile_y, 4 * tile_y, 4 * tile_y + 1, 4 * tile_y + 1};
    return block_quad(n, 0, x, y, 4'hF);
  endfunction

  task automatic restart_core();
    rst_n <= 1'b0;
    @(posedge clk);
    regs.clear();
    quad_queue.delete();
    wait_cycles(12);
    rst_n <= 1'b1;
    wait_credits();
    program_desc(1, 39'h10_0000, 9, 9, 9);
    foreach (cache_sets[s]) begin
      if (cache_sets[s] == null) cache_sets[s] = new();
      cache_sets[s].clear();
    end
  endtask

  function automatic bit cached(logic [38:0] line);
    return cache_sets[line[6:0]].find(line) >= 0;
  endfunction

  // Model the lookups of one quad in lookup order and return the miss ids due
  function automatic void model_lookups(logic [38:0] lines[$], ref logic [47:0] due[$]);
    txu_tb_cache_set entry;
    int way;
    foreach (lines[i]) begin
      entry = cache_sets[lines[i][6:0]];
      way   = entry.find(lines[i]);
      if (way >= 0) begin
        entry.use_way(way);
      end else if (entry.find_pending(lines[i]) < 0) begin
        way = entry.victim();
        if (way < 0) begin
          fail($sformatf("model: no victim for line %h", lines[i]));
          continue;
        end
        entry.reserve(way, lines[i]);
        due.push_back({lines[i][6:0], 2'(way), lines[i]});
      end
    end
  endfunction

  function automatic void check_request(logic [47:0] want, int index);
    logic [47:0] seen;
    if (index >= l1.taken.size()) begin
      fail($sformatf("no miss for line %h, expected id %h", want[38:0], want[47:39]));
      return;
    end
    seen = {l1.taken[index].id, l1.taken[index].line};
    if (seen !== want)
      fail($sformatf("miss %0d: line %h id %h (way %0d), expected line %h id %h (way %0d)",
                     index, seen[38:0], seen[47:39], seen[40:39], want[38:0], want[47:39],
                     want[40:39]));
  endfunction

  // One quad alone: lookups modelled, requests checked, fills and replays applied
  task automatic cache_step(logic [287:0] quad, logic [38:0] lines[$]);
    logic [47:0] due[$];
    int          earlier;
    earlier = l1.taken.size();
    model_lookups(lines, due);
    send(quad);
    drain("replacement step");
    if (l1.taken.size() - earlier != due.size())
      fail($sformatf("%0d misses for lines %p, expected %0d", l1.taken.size() - earlier,
                     lines, due.size()));
    foreach (due[i]) begin
      check_request(due[i], earlier + i);
      cache_sets[due[i][47:41]].fill(int'(due[i][40:39]));
    end
  endtask

  // Misses into full sets while fills are held, then the fills one at a time
  task automatic cache_pending(int tile_x, int tile_y, int count);
    logic [47:0] due[$];
    logic [38:0] lines[$];
    logic [38:0] line;
    int          earlier, waited, fills, row;
    l1.order     = l1.ORDER_OLDEST;
    l1.allowance = 0;
    for (int i = 0; i < count; i++) begin
      // Hit a cached way between misses so the pointer moves under the pending way
      if (chance(60)) begin
        row  = pick(0, 7);
        line = tile_line(tile_x, row);
        if (cached(line)) begin
          lines = '{line};
          model_lookups(lines, due);
          send(tile_quad(1, tile_x, row));
          wait_cycles(16);
        end
      end
      line = tile_line(tile_x, tile_y + i);
      if (cached(line) || cache_sets[line[6:0]].find_pending(line) >= 0) continue;
      earlier = l1.taken.size();
      lines  = '{line};
      model_lookups(lines, due);
      send(tile_quad(1, tile_x, tile_y + i));
      waited = 0;
      while (l1.taken.size() == earlier && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (due.size() > 0) check_request(due[due.size() - 1], earlier);
    end

    foreach (due[i]) begin
      fills = l1.filled.size();
      l1.allowance = 1;
      waited = 0;
      while ((l1.filled.size() == fills || l1.credits != 2) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(16);
      cache_sets[due[i][47:41]].fill(int'(due[i][40:39]));
    end
    l1.allowance = -1;
    l1.order     = l1.ORDER_RANDOM;
    drain("pending fills");
  endtask

  // One quad for each set or pair of sets, then one drain, so that each set
  // sees at most one quad before its misses are checked
  localparam int ROUND_RANDOM     = 0;
  localparam int ROUND_SINGLE     = 1;
  localparam int ROUND_HORIZONTAL = 2;
  localparam int ROUND_VERTICAL   = 3;

  task automatic cache_round(int kind = ROUND_RANDOM, int row = 0);
    logic [38:0] lines[$];
    logic [47:0] due[$];
    logic [47:0] want;
    int          earlier, tx, ty, found;
    earlier = l1.taken.size();
    for (int region = 0; region < 64; region++) begin
      if (kind == ROUND_SINGLE) begin
        for (int side = 0; side < 2; side++) begin
          lines = '{tile_line(2 * region + side, row)};
          model_lookups(lines, due);
          send(tile_quad(1, 2 * region + side, row));
        end
        continue;
      end
      if (kind == ROUND_VERTICAL) begin
        for (int side = 0; side < 2; side++) begin
          tx = 2 * region + side;
          if (cached(tile_line(tx, row)) && cached(tile_line(tx, row + 1))) begin
            lines = '{tile_line(tx, row + 1), tile_line(tx, row)};
            model_lookups(lines, due);
            send(vertical_quad(1, tx, row));
          end
        end
        continue;
      end
      tx = 2 * region + pick(0, 1);
      ty = (kind == ROUND_HORIZONTAL) ? row : pick(0, 4);
      case ((kind == ROUND_HORIZONTAL) ? 4 : pick(0, 9))
        0, 1, 2, 3: begin
          lines = '{tile_line(tx, ty)};
          model_lookups(lines, due);
          send(tile_quad(1, tx, ty));
        end
        4, 5, 6: begin
          lines = '{tile_line(2 * region, ty), tile_line(2 * region + 1, ty)};
          model_lookups(lines, due);
          send(horizontal_quad(1, 2 * region, ty));
        end
        default: begin
          // Both lookups hit one set, so the order of their uses is defined
          ty = pick(0, 3);
          if (cached(tile_line(tx, ty)) && cached(tile_line(tx, ty + 1))) begin
            lines = '{tile_line(tx, ty + 1), tile_line(tx, ty)};
            model_lookups(lines, due);
            send(vertical_quad(1, tx, ty));
          end
        end
      endcase
    end
    drain("replacement round");

    if (l1.taken.size() - earlier != due.size())
      fail($sformatf("%0d misses in a round, expected %0d", l1.taken.size() - earlier, due.size()));
    for (int i = earlier; i < l1.taken.size(); i++) begin
      found = -1;
      foreach (due[k])
        if (due[k][38:0] == l1.taken[i].line) found = k;
      if (found < 0) begin
        fail($sformatf("unexpected miss for line %h", l1.taken[i].line));
        continue;
      end
      want = due[found];
      check_request(want, i);
      cache_sets[want[47:41]].fill(int'(want[40:39]));
      due.delete(found);
    end
  endtask

  task automatic directed_replacement();
    logic [38:0] lines[$];
    int          sequence_rows[15];
    $display("case: pseudo-LRU victims after hits in both lookups");
    restart_core();
    set_traffic(100, 100, 100, 1, 3);

    // Every set at once, with rows 10 and 20 up standing for a quad across two
    // sets and one across two rows of a set
    sequence_rows = '{0, 1, 2, 3, 0, 2, 1, 4, 1, 3, 2, 14, 0, 22, 1};
    foreach (sequence_rows[i])
      if (sequence_rows[i] >= 20)      cache_round(ROUND_VERTICAL, sequence_rows[i] - 20);
      else if (sequence_rows[i] >= 10) cache_round(ROUND_HORIZONTAL, sequence_rows[i] - 10);
      else                             cache_round(ROUND_SINGLE, sequence_rows[i]);

    for (int ty = 0; ty < 4; ty++) begin
      lines = '{tile_line(3, ty)};
      cache_step(tile_quad(1, 3, ty), lines);
    end
    lines = '{tile_line(3, 2), tile_line(3, 1)};
    cache_step(vertical_quad(1, 3, 1), lines);
    for (int ty = 5; ty >= 0; ty--) begin
      lines = '{tile_line(3, ty)};
      cache_step(tile_quad(1, 3, ty), lines);
    end

    // Lookup 1 alone misses with nothing else outstanding
    lines = '{tile_line(3, 5)};
    cache_step(tile_quad(1, 3, 5), lines);
    lines = '{tile_line(3, 5), tile_line(4, 5)};
    cache_step(horizontal_quad(1, 3, 5), lines);

    for (int round = 0; round < 16; round++) begin
      set_traffic(100, round % 3 == 2 ? 40 : 100, 100, 1, 3);
      cache_round();
      if (round % 4 == 3) cache_pending(pick(0, 127), pick(8, 20), pick(1, 3));
    end
    set_traffic(100, 100, 100, 2, 30);
  endtask

  // Fills released at each offset into a burst of hits in their own and other sets
  task automatic directed_fill_timing();
    int          waited, fills;
    $display("case: fills against a full hit pipeline");
    restart_core();
    set_traffic(100, 100, 100, 1, 2);
    for (int ty = 0; ty < 3; ty++) send(tile_quad(1, 9, ty));
    for (int tx = 10; tx < 14; tx++) send(tile_quad(1, tx, 0));
    drain("fill timing warm-up");

    for (int offset = 0; offset < 24; offset++) begin
      filter_pct   = (offset % 3 == 2) ? 40 : 100;
      l1.order     = l1.ORDER_OLDEST;
      l1.allowance = 0;
      send(tile_quad(1, 9, 3 + offset));
      send(horizontal_quad(1, 10, 1 + offset));
      wait_requests(2);
      wait_cycles(4);

      fills = l1.filled.size();
      for (int i = 0; i < 14; i++) begin
        case (i % 4)
          0:       send(tile_quad(1, 9, i % 3));
          1:       send(vertical_quad(1, 9, i % 2));
          2:       send(tile_quad(1, 10 + (i / 4) % 4, 0));
          default: send(same_quad(1, 4 * 9 + 1 + i % 2, 4 * (i % 3) + 1, 4'hF));
        endcase
      end
      wait_cycles(offset % 12);
      l1.allowance = (offset < 12) ? 1 : 2;
      waited = 0;
      while (l1.filled.size() == fills && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      l1.allowance = -1;
      drain("fill in a burst of hits");
    end
    l1.order   = l1.ORDER_RANDOM;
    filter_pct = 100;
    set_traffic(100, 100, 100, 2, 30);
  endtask

  task automatic test_directed();
    reset_all();
    program_desc(1, 39'h10_0000, 9, 9, 9);
    set_traffic(100, 100, 100, 2, 30);
    send(tile_quad(1, 0, 0));
    drain("first quad");
    directed_partner_way();
    directed_same_set();
    directed_order();
    directed_two_windows();
    directed_wide_groups();
    directed_fill_latency();
    directed_empty_masks();
    directed_desc_rewrite();
    directed_stray_fill();
    directed_reset_with_fills();
    directed_reset_registers();
    directed_replacement();
    directed_fill_timing();
    directed_issue_cycles();
    directed_lone_windows(400);
    set_traffic(50, 50, 50, 2, 40);
    for (int i = 0; i < 40; i++) send(groups_33(1, pick(0, 127), pick(0, 127), pick(0, 127), pick(0, 127)));
    drain("end");
    check_status(3'b000);

    // The mutant and ECO cases start from resets of their own
    test_mutants();
    test_eco();
  endtask

  // ==========================================================================
  // Register access and ordering
  // ==========================================================================

  // Read data must follow the order in which the two responses were given
  task automatic write_read_pair(logic [11:0] address, logic [31:0] data, int read_offset);
    logic [2:0]  write_response, read_response;
    logic [31:0] read_data, old_value, new_value;
    longint      write_cycle, read_cycle;
    old_value = regs.value(address);
    take_axi();
    axi.skew_max = 0;
    fork
      begin
        if (read_offset < 0) repeat (-read_offset) @(posedge axi_clk);
        raw_write(address, data, 4'hF, write_response, write_cycle);
      end
      begin
        if (read_offset > 0) repeat (read_offset) @(posedge axi_clk);
        raw_read(address, read_data, read_response, read_cycle);
      end
    join
    axi.skew_max = 3;
    give_axi();
    new_value = regs.value(address);
    if (write_response != OKAY || read_response != OKAY)
      fail($sformatf("write and read of %h answered %b and %b", address, write_response,
                     read_response));
    else if (read_offset == 0 && read_data !== new_value)
      fail($sformatf("write and read of %h in one cycle: read %h, expected the written %h",
                     address, read_data, new_value));
    else if (write_cycle < read_cycle && read_data !== new_value)
      fail($sformatf("read of %h answered after the write gave %h, expected %h", address,
                     read_data, new_value));
    else if (read_cycle < write_cycle && read_data !== old_value)
      fail($sformatf("read of %h answered before the write gave %h, expected %h", address,
                     read_data, old_value));
  endtask

  task automatic test_registers();
    logic [11:0] unmapped[8];
    logic [2:0]  response;
    logic [31:0] data;
    longint      response_cycle;
    reset_all();
    $display("case: reset values");
    check_all_registers();
    check_status(3'b000);

    $display("case: every descriptor and masking of unused bits");
    for (int n = 0; n < 16; n++)
      program_desc(n, {7'(next_random(random_state)), 32'(next_random(random_state))},
                   pick(0, 15), pick(0, 15), pick(0, 15));
    for (int n = 0; n < 16; n++) begin
      reg_write(12'(12'h100 + 16 * n), next_random(random_state));
      reg_write(12'(12'h104 + 16 * n), next_random(random_state));
      reg_write(12'(12'h108 + 16 * n), next_random(random_state));
    end
    reg_write(CTRL, 32'hFFFF_FFF6);
    check_all_registers();

    $display("case: shared shadow base");
    reg_write(12'h120, 32'hCAFE_F00D);
    reg_write(12'h124, 32'h0000_0055);
    check_all_registers();
    reg_write(12'h198, 32'h0000_0A96);
    check_all_registers();
    reg_write(12'h1E4, 32'h0000_0011);
    reg_write(12'h100, 32'h1111_2222);
    reg_write(12'h1F8, 32'h0000_0123);
    check_all_registers();

    $display("case: byte strobes");
    reg_write(CTRL, 32'h0000_0003, 4'b0001);
    reg_write(CTRL, 32'h0000_000C, 4'b1110);
    reg_check(CTRL);
    reg_write(12'h150, 32'hAABB_CCDD, 4'b0101);
    reg_write(12'h154, 32'h0000_007F, 4'b0010);
    reg_write(12'h158, 32'h0000_0421, 4'b0011);
    check_all_registers();
    reg_write(12'h150, 32'h1122_3344, 4'b1010);
    reg_write(12'h154, 32'h0000_0013, 4'b0001);
    reg_write(12'h168, 32'h0000_0F00, 4'hF);
    check_all_registers();

    $display("case: unmapped addresses and the status register");
    unmapped = '{12'h008, 12'h00C, 12'h0FC, 12'h10C, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], next_random(random_state));
      reg_check(unmapped[i]);
    end
    take_axi();
    raw_write(STATUS, 32'hFFFF_FFFF, 4'hF, response, response_cycle);
    give_axi();
    if (response != OKAY && response != SLVERR)
      fail($sformatf("write to STATUS answered %b", response));
    check_status(3'b000);
    check_all_registers();

    $display("case: write and read ordering");
    for (int i = 0; i < 24; i++) begin
      write_read_pair(CTRL, 32'(pick(0, 15)), pick(-3, 3));
      write_read_pair(12'(12'h100 + 16 * pick(0, 15)), next_random(random_state), pick(-3, 3));
    end
    for (int i = 0; i < 8; i++) begin
      reg_write(12'h1A0, next_random(random_state));
      reg_write(12'h1A4, next_random(random_state));
      write_read_pair(12'h1A8, 32'(pick(0, 4095)), i % 3 - 1);
    end
    check_all_registers();

    $display("case: busy flag and descriptors in use");
    program_desc(2, 39'h2_0000, 6, 6, 6);
    reg_write(CTRL, 32'h4);
    l1.hold = 1'b1;
    for (int i = 0; i < 3; i++) send(tile_quad(2, i, 1));
    wait_requests(1);
    wait_cycles(20);
    check_status(3'b001);
    l1.hold = 1'b0;
    drain("busy");
    check_status(3'b000);

    $display("case: commit while quads stream");
    set_traffic(100, 30, 100, 2, 10);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 40; i++) send(tile_quad(2, pick(0, 15), pick(0, 15)));
      program_desc(9 + round, 39'h4_0000 + 39'(round), 3, 3, 1);
      reg_check(12'(12'h108 + 16 * (9 + round)));
      drain("commit while streaming");
    end
    check_all_registers();
  endtask

  // ==========================================================================
  // Random traffic and resets in traffic
  // ==========================================================================

  task automatic test_random();
    reset_all();
    random_setup();
    random_traffic(plusarg_int("quads", 3000));
    drain("random traffic");
    check_all_registers();
    check_status(3'b000);
  endtask

  task automatic test_reset_core();
    logic [2:0]  response;
    logic [31:0] data;
    longint      response_cycle;
    logic [31:0] size;
    int          resets;
    resets = plusarg_int("resets", 3);
    reset_all();
    random_setup();
    for (int r = 0; r < resets; r++) begin
      random_traffic(plusarg_int("quads", 1200) / (resets + 1));
      if (quad_queue.size() == 0) send(random_quad());

      $display("case: core reset %0d in traffic", r);
      wait_cycles(pick(0, 20));
      @(negedge clk);
      rst_n <= 1'b0;
      @(posedge clk);
      regs.clear();
      wait_cycles(pick(6, 30));
      regs.clear();
      if (quad_queue.size() == 0 && !quad_valid) send(random_quad());

      // A write in the first cycle after release may still meet the reset
      size = 32'(pick(1, 4095));
      take_axi();
      @(posedge axi_clk);
      rst_n <= 1'b1;
      raw_write(12'h1C8, size, 4'hF, response, response_cycle, 1'b0);
      give_axi();
      if (response == OKAY) begin
        adopt_base(12);
      end else if (response != SLVERR) begin
        fail($sformatf("write after core reset answered %b", response));
      end
      wait_credits();
      reg_check(12'h1C8);

      pause_quads();
      random_setup();
      resume_quads();
    end
    random_traffic(plusarg_int("quads", 1200) / (resets + 1));
    drain("after core resets");
    check_all_registers();
    check_status(3'b000);
  endtask

  // Background accesses touch descriptors 8 to 15 only, which no quad uses
  bit     background_on   = 1'b0;
  int     open_desc       = -1;
  desc_t  open_old, open_new;

  task automatic background_access();
    int          n;
    logic [38:0] base;
    logic [11:0] address;
    logic [2:0]  response;
    longint      response_cycle;
    logic [31:0] data;
    desc_t       previous;
    while (background_on) begin
      n       = pick(8, 15);
      base    = {7'(pick(0, 127)), 32'(next_random(random_state))};
      address = 12'(12'h100 + 16 * n);
      previous = regs.desc[n];
      take_axi();
      if (!background_on) begin
        give_axi();
        break;
      end
      raw_write(address, base[31:0], 4'hF, response, response_cycle);
      if (response == OKAY) raw_write(address + 12'h4, {25'd0, base[38:32]}, 4'hF, response, response_cycle);
      if (response == OKAY) begin
        open_desc = n;
        open_old  = previous;
        open_new  = '{base: base, wl: 4'(n), hl: 4'(pick(0, 15)), last: 4'(pick(0, 15))};
        raw_write(address + 12'h8, {20'd0, open_new.last, open_new.hl, open_new.wl}, 4'hF,
                  response, response_cycle);
        if (response != DROPPED) open_desc = -1;
      end
      if (response == OKAY) begin
        raw_read(12'(12'h100 + 16 * pick(0, 15) + 4 * pick(0, 2)), data, response, response_cycle);
        raw_read(CTRL, data, response, response_cycle);
        if (response == OKAY && data !== regs.value(CTRL))
          fail($sformatf("CTRL reads %h in traffic, expected %h", data, regs.value(CTRL)));
      end
      if (response != OKAY && response != DROPPED)
        fail($sformatf("access in traffic answered %b", response));
      give_axi();
      repeat (pick(0, 10)) @(posedge axi_clk);
    end
  endtask

  // A SIZE write cut by the reset may or may not have committed
  task automatic settle_open_desc();
    logic [2:0]  response;
    logic [31:0] data;
    longint      response_cycle;
    int          n;
    if (open_desc < 0) return;
    n = open_desc;
    open_desc = -1;
    take_axi();
    raw_read(12'(12'h108 + 16 * n), data, response, response_cycle);
    give_axi();
    if (data[11:0] == {open_new.last, open_new.hl, open_new.wl}) regs.desc[n] = open_new;
    else regs.desc[n] = open_old;
    check_all_registers();
  endtask

  task automatic test_reset_axi();
    logic [2:0] response;
    longint     response_cycle;
    logic [31:0] size;
    int         resets;
    resets = plusarg_int("resets", 4);
    reset_all();
    random_setup();
    for (int r = 0; r < resets; r++) begin
      background_on = 1'b1;
      fork
        background_access();
      join_none
      random_traffic(plusarg_int("quads", 1600) / (resets + 1));

      $display("case: AXI reset %0d in traffic", r);
      @(posedge axi_clk);
      @(negedge clk);
      axi_rst_n <= 1'b0;
      background_on = 1'b0;
      repeat (pick(3, 20)) @(posedge axi_clk);
      take_axi();
      @(posedge axi_clk);
      size = 32'(pick(0, 4095));
      // The write below gives descriptor 13 a new size and its base is read
      // back after it, so a write to 13 that the reset cut is settled by it
      if (open_desc == 13) open_desc = -1;
      axi_rst_n <= 1'b1;
      raw_write(12'h1D8, size, 4'hF, response, response_cycle, 1'b0);
      give_axi();
      if (response != OKAY) fail($sformatf("first write after AXI reset answered %b", response));
      else adopt_base(13);
      settle_open_desc();
      check_all_registers();
    end
    random_traffic(plusarg_int("quads", 1600) / (resets + 1));
    drain("after AXI resets");
    check_all_registers();
    check_status(3'b000);
  endtask

  // ==========================================================================
  // Throughput
  // ==========================================================================

  task automatic warm_texture(int n);
    desc_t desc;
    desc = regs.desc[n];
    for (int m = 0; m <= int'(desc.last); m++)
      for (int ty = 0; ty < (1 << tile_log(desc.hl, m)); ty++)
        for (int tx = 0; tx < (1 << tile_log(desc.wl, m)); tx++)
          send(pinned_quad(n, (4 * tx + 1) << m, (4 * ty + 1) << m, 4 * m, 4'hF));
    drain("warm pass");
  endtask

  task automatic measure(int count, string figure, real limit);
    real per_quad;
    drain("measured pass");
    per_quad = real'(measure_end - measure_start) / real'(count);
    $display("FIGURE %s %0.3f", figure, per_quad);
    if (per_quad > limit)
      fail($sformatf("%0.3f cycles a quad, limit %0.2f", per_quad, limit));
  endtask

  task automatic test_peak();
    int     count, tx, ty;
    longint x, y, px[4], py[4];
    count = plusarg_int("quads", 4000);
    reset_all();
    program_desc(0, 39'd0, 6, 6, 6);
    set_collapse(4);
    warm_texture(0);
    set_traffic(100, 100, 100, 2, 10);
    check_latency = 1'b1;
    pause_quads();
    for (int i = 0; i < count; i++) begin
      tx = pick(0, 15);
      ty = pick(0, 15);
      x  = longint'(4 * tx + pick(0, 1)) * 256 + 128 + pick(0, 255);
      y  = longint'(4 * ty + pick(0, 1)) * 256 + 128 + pick(0, 255);
      px = '{x, x + 256, x, x + 256};
      py = '{y, y, y + 256, y + 256};
      send(quad_at(regs.desc[0], 0, px, py, 4'hF, 0, 24, 0, 0));
    end
    measure_from = quads_accepted;
    resume_quads();
    measure(count, "peak_cycles_per_quad", 1.05);
    $display("peak latency %0d cycles", fixed_latency);
  endtask

  // Quads across two tiles side by side, then across the corner of four
  task automatic peak_span(int count, bit corner);
    int     tx, ty;
    longint x, y, px[4], py[4];
    pause_quads();
    for (int i = 0; i < count; i++) begin
      tx = pick(0, 15);
      ty = pick(0, 15);
      x  = longint'(4 * tx + pick(2, 3)) * 256 + 128 + pick(0, 255);
      y  = longint'(4 * ty + (corner ? pick(2, 3) : pick(0, 1))) * 256 + 128 + pick(0, 255);
      px = '{x, x + 256, x, x + 256};
      py = '{y, y, y + 256, y + 256};
      send(quad_at(regs.desc[0], 0, px, py, 4'hF, 0, 24, 0, 0));
    end
    measure_from = quads_accepted;
    resume_quads();
  endtask

  task automatic test_peak2();
    int count;
    count = plusarg_int("quads", 4000);
    reset_all();
    program_desc(0, 39'd0, 6, 6, 6);
    set_collapse(4);
    warm_texture(0);
    set_traffic(100, 100, 100, 2, 10);
    check_latency = 1'b1;
    peak_span(count, 1'b0);
    measure(count, "peak2_cycles_per_quad", 1.05);
    $display("peak2 latency %0d cycles", fixed_latency);

    if (plusarg_int("corner", 1) != 0) begin
      check_latency = 1'b0;
      peak_span(count / 2, 1'b1);
      measure(count / 2, "peak4_cycles_per_quad", 2.05);
    end
  endtask

  task automatic test_workload();
    int     count, level, fraction;
    longint x, y, spacing, px[4], py[4];
    count = plusarg_int("quads", 3000);
    reset_all();
    program_desc(0, 39'd0, 6, 6, 6);
    set_collapse(4);
    warm_texture(0);
    set_traffic(100, 100, 100, 2, 10);
    pause_quads();
    for (int i = 0; i < count; i++) begin
      level    = pick(0, 2);
      fraction = (i % 2 == 0) ? (chance(50) ? pick(1, 4) : pick(12, 15)) : pick(5, 11);
      spacing  = longint'(16 + fraction) <<< (level + 4);
      x        = pick(0, 64 * 256 - 1);
      y        = pick(0, 64 * 256 - 1);
      px = '{x, x + spacing, x, x + spacing};
      py = '{y, y, y + spacing, y + spacing};
      send(quad_at(regs.desc[0], 0, px, py, 4'hF, 0, 24, 0, 0));
    end
    measure_from = quads_accepted;
    resume_quads();
    measure(count, "cycles_per_quad", 2.0);
  endtask

  // ==========================================================================
  // Golden vectors
  // ==========================================================================

  // Hex lines of exactly the given digit count; false when the file is missing
  function automatic bit read_hex_lines(string path, int digits, output string lines[$]);
    int    fd;
    string line;
    int    number;
    lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("golden file %s missing", path));
      return 1'b0;
    end
    number = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r" ||
                                line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#" || (line.len() > 1 && line.substr(0, 1) == "//"))
        continue;
      if (digits > 0 && line.len() != digits) begin
        fail($sformatf("%s line %0d has %0d characters, expected %0d", path, number,
                       line.len(), digits));
        continue;
      end
      lines.push_back(line);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic test_golden();
    string        quad_lines[$], desc_lines[$], beat_lines[$];
    logic [287:0] quad;
    logic [640:0] beat;
    logic [11:0]  address;
    logic [31:0]  data;
    int           fields;
    bit           found;
    found = read_hex_lines("tests/cases/golden_quads.hex", 72, quad_lines);
    found = read_hex_lines("tests/cases/golden_desc.hex", 0, desc_lines) && found;
    found = read_hex_lines(golden_beats_file(), 161, beat_lines) && found;
    if (!found || quad_lines.size() == 0 || beat_lines.size() == 0) begin
      fail("golden vectors missing or empty");
      return;
    end
    $display("golden: %0d register writes, %0d quads, %0d beats", desc_lines.size(),
             quad_lines.size(), beat_lines.size());

    reset_all();
    foreach (desc_lines[i]) begin
      fields = $sscanf(desc_lines[i], "%h %h", address, data);
      if (fields != 2) fail($sformatf("golden_desc.hex line %0d unreadable", i + 1));
      else reg_write(address, data);
    end
    foreach (beat_lines[i]) begin
      fields = $sscanf(beat_lines[i], "%h", beat);
      golden_beats.push_back(beat);
    end

    use_golden = 1'b1;
    set_traffic(60, 50, 60, 2, 40);
    foreach (quad_lines[i]) begin
      fields = $sscanf(quad_lines[i], "%h", quad);
      send(quad);
      while (quad_queue.size() > 4) @(posedge clk);
    end
    drain("golden vectors");
    if (golden_beats.size() != 0)
      fail($sformatf("%0d golden beats left over", golden_beats.size()));
    check_status(3'b000);
  endtask

  `include "txu_tb_invalidate.svh"
  `include "txu_tb_mutants.svh"
  `include "txu_tb_eco.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    seed           = plusarg_int("seed", 1);
    watchdog_limit = plusarg_int("watchdog", 20000);
    random_state   = seed_state(seed, 5);
    l1.seed(seed);
    axi.seed(seed);
    regs.clear();
    $display("run: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "directed":   test_directed();
      "registers":  test_registers();
      "random":     test_random();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "peak":       test_peak();
      "peak2":      test_peak2();
      "workload":   test_workload();
      "golden":     test_golden();
      "invalidate": test_invalidate();
      "mutants":    test_mutants();
      "eco":        test_eco();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (!l1.idle() && errors == 0)
      fail($sformatf("L1 not idle at the end: %0d credits, %0d requests outstanding",
                     l1.credits, l1.outstanding.size()));
    finish_run();
  end

endmodule
