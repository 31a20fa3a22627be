// ============================================================================
// txu_gating_tb.sv : directed cases for the SRAM clock gates
// ============================================================================

`timescale 1ns/1ps

module txu_gating_tb;
  import txu_tb_ref::*;
  import txu_gating_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic   clk       = 1'b0;
  logic   axi_clk   = 1'b0;
  logic   rst_n     = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle     = 0;

  // axi_clk toggles on every rising edge of clk, so their rising edges align
  initial begin
    forever begin
      #0.5;
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         quad_valid   = 1'b0;
  logic         quad_ready;
  logic [287:0] quad_data    = '0;
  logic         filter_valid;
  logic         filter_ready = 1'b1;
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

  // Internal probes, read only
  txu_gating_monitor monitor (
    .clk          (clk),
    .rst_n        (dut.core_rst_n),
    .lookup_valid (dut.u_tags.lookup_valid),
    .lookup_line  (dut.u_tags.lookup_line),
    .lookup_hit   (dut.u_tags.lookup_hit),
    .hit_way      (dut.u_tags.hit_way),
    .reserve      (dut.u_tags.reserve),
    .victim_way   (dut.u_tags.victim_way),
    .set_valid    (dut.u_tags.set_valid),
    .tag_word     (dut.u_tags.tag_word),
    .replay_valid (dut.replay_valid),
    .fill_write   (dut.fill_write),
    .head_id      (dut.head_id),
    .head_tag     (dut.head_tag),
    .issue_hold   (dut.issue_hold),
    .bank_enable  (dut.bank_enable),
    .bank_write   (dut.bank_write)
  );

  // ==========================================================================
  // Texture and failures
  // ==========================================================================

  // Descriptor 1 is a 512 x 512 texture of one level at line 0x10_0000, so
  // tile (x, y) is line 0x10_0000 + 128 y + x, in set x with tag 0x2000 + y.
  localparam int          TEXTURE     = 1;
  localparam logic [38:0] BASE        = 39'h10_0000;
  localparam int          SIZE_LOG    = 9;
  localparam int          LAST        = 0;
  localparam int          DRAIN_MAX   = 5000;
  localparam int          PRINT_LIMIT = 6;

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

  desc_t       texture_desc = '{base: BASE, wl: 4'(SIZE_LOG), hl: 4'(SIZE_LOG), last: 4'(LAST)};
  string       case_name    = "setup";
  string       case_filter  = "";
  int          errors       = 0;
  int          case_errors  = 0;
  int          step_errors  = 0;
  int          seed         = 1;
  logic [63:0] random_state = 64'd5;
  string       results[$];

  // Only the first errors of each step are printed. A faulty design can
  // fail every replay or lookup, and each case must still show its own.
  function automatic void fail(string message);
    errors++;
    case_errors++;
    step_errors++;
    if (step_errors <= PRINT_LIMIT)
      $error("%s: %s", case_name, message);
    else if (step_errors == PRINT_LIMIT + 1)
      $display("%s: further errors of this step are counted, not printed", case_name);
  endfunction

  function automatic logic [38:0] tile_line(int tile_x, int tile_y);
    return BASE + 39'(128 * tile_y + tile_x);
  endfunction

  function automatic string line_text(logic [38:0] line);
    return $sformatf("%h (tile %0d,%0d)", line, int'(line[6:0]), int'((line - BASE) >> 7));
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    @(posedge axi_clk);
    axi.request_write_address = address;
    axi.request_write_data    = data;
    axi.request_write_strobes = 4'hF;
    axi.write_request         = 1'b1;
    wait (!axi.write_request);
    if (axi.write_result !== 3'b000)
      fail($sformatf("write of %h to %h answered %b", data, address, axi.write_result));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    axi.request_read_address = address;
    axi.read_request         = 1'b1;
    wait (!axi.read_request);
    data = axi.read_result_data;
    if (axi.read_result !== 3'b000)
      fail($sformatf("read of %h answered %b", address, axi.read_result));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // Base words go to the shadow, and the size write commits descriptor 1
  task automatic configure();
    logic [11:0] address;
    address = 12'(12'h100 + 16 * TEXTURE);
    reg_write(CTRL, 32'd0);
    reg_write(address, BASE[31:0]);
    reg_write(address + 12'h4, {25'd0, BASE[38:32]});
    reg_write(address + 12'h8, {20'd0, 4'(LAST), 4'(SIZE_LOG), 4'(SIZE_LOG)});
    reg_expect(address, BASE[31:0]);
    reg_expect(address + 12'h4, {25'd0, BASE[38:32]});
    reg_expect(address + 12'h8, {20'd0, 4'(LAST), 4'(SIZE_LOG), 4'(SIZE_LOG)});
    reg_expect(CTRL, 32'd0);
    reg_expect(STATUS, 32'd0);
  endtask

  // ==========================================================================
  // Quads
  // ==========================================================================

  // Pixel p's taps start at texel (x[p], y[p]). The sample point lies off
  // the texel centres, so every tap has a weight.
  function automatic logic [287:0] quad_of(int x[4], int y[4]);
    longint px[4], py[4];
    for (int p = 0; p < 4; p++) begin
      px[p] = longint'(x[p]) * 256 + 64 + 128;
      py[p] = longint'(y[p]) * 256 + 192 + 128;
    end
    return quad_at(texture_desc, TEXTURE, px, py, 4'hF, 0, 0, 0, 0);
  endfunction

  // One line group of 8 fetches, every word of tile (x, y)
  function automatic logic [287:0] tile_quad(int tile_x, int tile_y);
    int x[4], y[4];
    x = '{4 * tile_x, 4 * tile_x + 2, 4 * tile_x, 4 * tile_x + 2};
    y = '{4 * tile_y, 4 * tile_y, 4 * tile_y + 2, 4 * tile_y + 2};
    return quad_of(x, y);
  endfunction

  // Groups of 4 fetches in tile (a, b) for lookup 0 and 2 fetches in tile
  // (c, d) for lookup 1. The tiles must lie in opposite bank halves, or the
  // small group waits for its banks.
  function automatic logic [287:0] pair_quad(int a, int b, int c, int d);
    int x[4], y[4];
    x = '{4 * a, 4 * a + 2, 4 * a, 4 * c};
    y = '{4 * b, 4 * b, 4 * b, 4 * d};
    return quad_of(x, y);
  endfunction

  // ==========================================================================
  // Quad driver
  // ==========================================================================

  typedef struct {
    logic [640:0] beat;
    string        label;
    bit           report;
  } expected_t;

  expected_t expected[$];
  int        quads_accepted = 0;
  int        beats_seen     = 0;

  // Drives the quad from the current edge and returns at the edge that
  // takes it, leaving quad_valid to the next call or to idle_quads
  task automatic offer(logic [287:0] quad, string label, bit report = 1'b0);
    beats_t    beats;
    expected_t entry;
    int        waited;
    quad_valid <= 1'b1;
    quad_data  <= quad;
    waited = 0;
    do begin
      @(posedge clk);
      if (++waited > DRAIN_MAX) begin
        step_errors = 0;
        fail($sformatf("%s: quad not taken in %0d cycles", label, DRAIN_MAX));
        end_run();
      end
    end while (quad_ready !== 1'b1);
    quad_valid <= 1'b0;
    beats = quad_beats(quad, texture_desc, 0);
    for (int b = 0; b < int'(beats.count); b++) begin
      entry.beat  = (b == 0) ? beats.beat0 : beats.beat1;
      entry.label  = label;
      entry.report = report;
      expected.push_back(entry);
    end
    quads_accepted++;
  endtask

  task automatic idle_quads(int count);
    quad_valid <= 1'b0;
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Beat checker
  // ==========================================================================

  // A texel of line L, word w and half h reads {L[27:0], w, h}
  function automatic string texel_text(logic [31:0] texel);
    return $sformatf("%h (line %h word %0d half %0d)", texel, {11'd0, texel[31:4]}, texel[3:1],
                     texel[0]);
  endfunction

  bit           stall_filter = 1'b0;
  logic         held_valid   = 1'b0;
  logic [640:0] held_beat    = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (filter_valid !== 1'b1 || {filter_last, filter_data} !== held_beat))
        fail("beat changed or withdrawn before filter_ready");

      if (filter_valid === 1'b1 && filter_ready) begin
        expected_t    entry;
        logic [640:0] seen;
        int           shown;
        seen = {filter_last, filter_data};
        beats_seen++;
        if (expected.size() == 0) begin
          fail("beat with no quad outstanding");
        end else begin
          entry = expected.pop_front();
          if (entry.report)
            $display("  beat of %s: slot 0 texel %s, slot 15 texel %s", entry.label,
                     texel_text(seen[31:0]), texel_text(seen[40*15 +: 32]));
          if (seen[640] !== entry.beat[640])
            fail($sformatf("%s: filter_last %b, expected %b", entry.label, seen[640],
                           entry.beat[640]));
          shown = 0;
          for (int s = 0; s < 16; s++) begin
            logic [39:0] want, got;
            want = entry.beat[40*s +: 40];
            got  = seen[40*s +: 40];
            if (got[39:32] !== want[39:32])
              fail($sformatf("%s: slot %0d weight %0d, expected %0d", entry.label, s, got[39:32],
                             want[39:32]));
            if (got[31:0] !== want[31:0]) begin
              if (shown < 2)
                fail($sformatf("%s: slot %0d texel %s, expected %s", entry.label, s,
                               texel_text(got[31:0]), texel_text(want[31:0])));
              shown++;
            end
          end
          if (shown > 2)
            fail($sformatf("%s: %0d more slots differ", entry.label, shown - 2));
        end
      end
      held_valid = filter_valid === 1'b1 && !filter_ready;
      held_beat  = {filter_last, filter_data};
    end
    filter_ready <= stall_filter ? (next_random(random_state) % 100 < 40) : 1'b1;
  end

  // ==========================================================================
  // Replay check
  // ==========================================================================

  // The replayed lookups of a filled line must hit the way just written.
  // Every fill of the run is checked, not only those of the cases.
  int lookups_checked = 0;

  always @(posedge clk) begin
    while (lookups_checked < monitor.lookups.size()) begin
      lookup_record_t record;
      fill_record_t   last_fill;
      record = monitor.lookups[lookups_checked];
      lookups_checked++;
      if (!record.replay || monitor.fills.size() == 0) continue;
      last_fill = monitor.fills[monitor.fills.size() - 1];
      if (record.line != last_fill.line) continue;
      if (record.hit !== 1'b1)
        fail($sformatf("replay of %s after its fill: hit %b", line_text(record.line), record.hit));
      else if (record.way !== last_fill.way)
        fail($sformatf("replay of %s hit way %0d, its fill wrote way %0d", line_text(record.line),
                       record.way, last_fill.way));
    end
  end

  // ==========================================================================
  // Cache contents seen at the ports
  // ==========================================================================

  txu_tb_cache_set cache[128];
  logic [47:0]     requests[$];

  initial foreach (cache[s]) cache[s] = new();

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (cache[s]) cache[s].clear();
    end else begin
      if (miss_valid && miss_ready) begin
        requests.push_back(miss_data);
        cache[miss_data[47:41]].reserve(int'(miss_data[40:39]), miss_data[38:0]);
      end
      if (fill_valid && cache[fill_id[8:2]].pending[fill_id[1:0]])
        cache[fill_id[8:2]].fill(int'(fill_id[1:0]));
    end
  end

  function automatic int way_of(logic [38:0] line);
    return cache[line[6:0]].find(line);
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic drain(string step);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || quad_valid || !l1.idle()) && waited < DRAIN_MAX) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_MAX) begin
      step_errors = 0;
      fail($sformatf("%s: not drained after %0d cycles, %0d beats and %0d requests outstanding",
                     step, DRAIN_MAX, expected.size(), l1.outstanding.size()));
      end_run();
    end
    repeat (4) @(posedge clk);
  endtask

  // A cold line is read once, so that it is filled into the lowest free way
  task automatic warm(logic [38:0] line, int way);
    int requests_before;
    requests_before = requests.size();
    offer(tile_quad(int'(line[6:0]), int'((line - BASE) >> 7)), $sformatf("warm %h", line));
    drain("warm-up");
    if (requests.size() != requests_before + 1)
      fail($sformatf("warm-up of %s gave %0d misses, expected 1", line_text(line),
                     requests.size() - requests_before));
    if (way_of(line) != way)
      fail($sformatf("warm-up put %s in way %0d, the case needs way %0d", line_text(line),
                     way_of(line), way));
  endtask

  // Every way of every set is filled once and the cache is then invalidated.
  // The cases see an empty cache as after reset, but no tag or data word is
  // left unknown, so a stale read in a faulty design returns an old line
  // rather than X.
  localparam int ROW_FILLER = 100;

  task automatic precondition();
    logic [31:0] status;
    int          polls;
    case_name = "precondition";
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 128; set++)
        offer(tile_quad(set, ROW_FILLER + way), "filler");
      drain("precondition");
    end
    foreach (cache[s])
      if (cache[s].valid != 4'hF)
        fail($sformatf("set %0d holds valid ways %b after the fillers", s, cache[s].valid));

    reg_write(CTRL, 32'h10);
    polls  = 0;
    status = 32'h4;
    while (status[2] && polls < 100) begin
      reg_read(STATUS, status);
      polls++;
    end
    if (status[2]) fail("STATUS.INVALIDATING still set after 100 reads");
    foreach (cache[s]) cache[s].invalidate();
    $display("precondition: %0d lines filled, cache invalidated", requests.size());
  endtask

  function automatic bit selected(string name);
    return case_filter == "" || name.substr(0, case_filter.len() - 1) == case_filter;
  endfunction

  task automatic begin_case(string name, bit stall);
    case_name    = name;
    case_errors  = 0;
    step_errors  = 0;
    stall_filter = stall;
    $display("case %s%s", name, stall ? ", filter_ready stalled" : "");
  endtask

  task automatic end_case();
    string padded;
    padded = case_name;
    while (padded.len() < 46) padded = {padded, " "};
    results.push_back({padded, case_errors == 0 ? "pass" :
                               $sformatf("FAIL, %0d errors", case_errors)});
    stall_filter = 1'b0;
    case_name    = "between cases";
  endtask

  task automatic end_run();
    $display("");
    foreach (results[i]) $display("  %s", results[i]);
    $display("");
    $display("txu_gating: %0d cases, %0d quads, %0d beats, %0d misses, %0d fills, %0d cycles",
             results.size(), quads_accepted, beats_seen, requests.size(), l1.fills, cycle);
    if (errors + l1.errors + axi.errors == 0 && results.size() > 0)
      $display("txu_gating: PASS");
    else
      $display("txu_gating: FAIL, %0d errors", errors + l1.errors + axi.errors);
    $finish(0);
  endtask

  // ==========================================================================
  // R15: neighbouring set after an idle cycle
  // ==========================================================================

  // Tile rows of the R15 lines. Row 1 is Z's tag.
  localparam int ROW_Z     = 1;
  localparam int ROW_OTHER = 2;
  localparam int ROW_P0    = 3;
  localparam int ROW_P1    = 4;

  // Big groups for the lookup 1 cases, one in each bank half. They share
  // Z's row, so that in a faulty design their own stale compare against set
  // P still hits and the first wrong lookup is Z's.
  localparam int BIG_ROW    = ROW_Z;
  localparam int BIG_SET[2] = '{120, 121};

  // Set P is looked up twice in a row, then nothing for `gap` cycles, then
  // line Z of the neighbouring set N = P +- 1 on lookup `copy`. For a false
  // hit, P holds tile (P, 1) with Z's tag in way 0, and N holds another line
  // in way 0 and Z in way 1, so P's stale tag word would match way 0. For a
  // false miss, P holds rows 3 and 4 only and Z is in way 0 of N.
  task automatic r15_case(int previous_set, int gap, int copy, bit false_miss, bit stall);
    int             neighbour_set, z_way, big_previous, big_z, mark, requests_before;
    int             previous_row;
    string          name;
    logic [38:0]    z_line;
    logic [287:0]   previous_quad, z_quad;
    lookup_record_t record;
    bit             found;

    neighbour_set = (previous_set % 2 == 0) ? previous_set + 1 : previous_set - 1;
    name = "r15_idle_neighbour";
    if (gap != 1)                     name = {name, $sformatf("_gap%0d", gap)};
    if (copy == 1)                    name = {name, "_lookup1"};
    if (neighbour_set < previous_set) name = {name, "_down"};
    if (false_miss)                   name = {name, "_false_miss"};
    if (stall)                        name = {name, "_stall"};
    if (!selected(name)) return;
    begin_case(name, stall);

    // Set P is warmed last, so that the word a faulty gate leaves in the
    // macros before the case is P's own
    z_line = tile_line(neighbour_set, ROW_Z);
    if (false_miss) begin
      warm(z_line, 0);
      warm(tile_line(previous_set, ROW_P0), 0);
      warm(tile_line(previous_set, ROW_P1), 1);
      z_way = 0;
    end else begin
      warm(tile_line(neighbour_set, ROW_OTHER), 0);
      warm(z_line, 1);
      warm(tile_line(previous_set, ROW_Z), 0);
      warm(tile_line(previous_set, ROW_P0), 1);
      z_way = 1;
    end

    big_previous = BIG_SET[1 - previous_set % 2];
    big_z        = BIG_SET[1 - neighbour_set % 2];
    previous_row = false_miss ? ROW_P0 : ROW_Z;
    if (copy == 0) begin
      previous_quad = tile_quad(previous_set, previous_row);
      z_quad        = tile_quad(neighbour_set, ROW_Z);
    end else begin
      previous_quad = pair_quad(big_previous, BIG_ROW, previous_set, previous_row);
      z_quad        = pair_quad(big_z, BIG_ROW, neighbour_set, ROW_Z);
    end

    mark            = monitor.lookups.size();
    requests_before = requests.size();
    step_errors     = 0;
    offer(previous_quad, "set P quad 1");
    offer(previous_quad, "set P quad 2");
    idle_quads(gap);
    offer(z_quad, "quad of Z", 1'b1);
    drain("case");

    found = 1'b0;
    for (int i = mark; i < monitor.lookups.size() && !found; i++) begin
      if (monitor.lookups[i].line == z_line && monitor.lookups[i].copy == copy &&
          !monitor.lookups[i].replay) begin
        record = monitor.lookups[i];
        found  = 1'b1;
      end
    end

    // The case must really have happened
    if (!found) begin
      fail($sformatf("no lookup %0d of Z %s", copy, line_text(z_line)));
    end else begin
      $display("  lookup %0d of Z %s in set %0d, idle gap %0d after a lookup %0d of set %0d",
               copy, line_text(z_line), neighbour_set, record.gap, copy, record.previous_set);
      if (false_miss)
        $display("  set %0d ways 0 and 1 hold tags of rows %0d and %0d, Z is in way %0d of set %0d",
                 previous_set, ROW_P0, ROW_P1, z_way, neighbour_set);
      else
        $display("  set %0d way 0 holds %s with Z's tag, set %0d way 0 holds %s, Z is in way %0d",
                 previous_set, line_text(tile_line(previous_set, ROW_Z)), neighbour_set,
                 line_text(tile_line(neighbour_set, ROW_OTHER)), z_way);
      if (record.gap != gap)
        fail($sformatf("Z was looked up %0d idle cycles after set %0d, the case needs %0d",
                       record.gap, previous_set, gap));
      if (record.previous_set != previous_set)
        fail($sformatf("lookup %0d before Z was of set %0d, the case needs set %0d", copy,
                       record.previous_set, previous_set));

      // Hit check
      $display("  Z %s way %0d", record.hit === 1'b1 ? "hit in" : "missed, compare gave",
               record.way);
      if (record.hit !== 1'b1)
        fail($sformatf("lookup of Z missed (hit %b) although Z is in way %0d", record.hit, z_way));
      else if (record.way !== 2'(z_way))
        fail($sformatf("lookup of Z hit way %0d, Z is in way %0d", record.way, z_way));
    end
    if (requests.size() != requests_before)
      fail($sformatf("%0d miss requests for lines that were all cached, first %s",
                     requests.size() - requests_before,
                     line_text(requests[requests_before][38:0])));
    end_case();
  endtask

  // ==========================================================================
  // R16: replay after a fill that evicted a valid line
  // ==========================================================================

  // Rows 0 to 3 of set S fill ways 0 to 3, so that line Z of row 4 evicts a
  // valid line. Z misses on lookup `copy`, its fill writes the banks while
  // issue is held, and every parked lookup of Z is replayed on lookup 0.
  localparam int ROW_NEW = 4;

  task automatic r16_case(int set, int copy, int parked, bit stall);
    int             mark, fill_mark, requests_before, replays, victim;
    longint         fill_cycle;
    string          name;
    logic [38:0]    z_line, evicted;
    logic [287:0]   z_quad;
    lookup_record_t miss_record;
    bit             found;

    name = "r16_replay_after_evict";
    if (set % 2 == 1) name = {name, "_odd"};
    if (copy == 1)    name = {name, "_lookup1"};
    if (parked > 1)   name = {name, $sformatf("_parked%0d", parked)};
    if (stall)        name = {name, "_stall"};
    if (!selected(name)) return;
    begin_case(name, stall);

    for (int row = 0; row < 4; row++) warm(tile_line(set, row), row);

    z_line = tile_line(set, ROW_NEW);
    z_quad = (copy == 0) ? tile_quad(set, ROW_NEW)
                         : pair_quad(BIG_SET[1 - set % 2], BIG_ROW, set, ROW_NEW);

    mark            = monitor.lookups.size();
    fill_mark       = monitor.fills.size();
    requests_before = requests.size();
    step_errors     = 0;
    for (int i = 0; i < parked; i++) offer(z_quad, $sformatf("quad %0d of Z", i), 1'b1);
    drain("case");

    // The miss must evict a valid line of the set
    found = 1'b0;
    for (int i = mark; i < monitor.lookups.size() && !found; i++) begin
      if (monitor.lookups[i].line == z_line && !monitor.lookups[i].replay) begin
        miss_record = monitor.lookups[i];
        found       = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("no lookup of Z %s", line_text(z_line)));
      end_case();
      return;
    end
    victim  = int'(miss_record.victim);
    evicted = miss_record.victim_line;
    $display("  lookup %0d of Z %s in set %0d %s, %s way %0d, which held %s (valid %b)",
             miss_record.copy, line_text(z_line), set, miss_record.hit === 1'b0 ? "missed" : "hit",
             miss_record.reserved ? "reserves" : "does not reserve", victim, line_text(evicted),
             miss_record.victim_valid);
    if (miss_record.copy != copy)
      fail($sformatf("Z was looked up on lookup %0d, the case needs %0d", miss_record.copy, copy));
    if (miss_record.hit !== 1'b0 || !miss_record.reserved)
      fail("Z did not miss and reserve a way");
    if (miss_record.victim_valid !== 1'b1 || evicted == z_line || evicted != tile_line(set, victim))
      fail($sformatf("way %0d did not hold a valid other line (%s)", victim, line_text(evicted)));
    if (requests.size() != requests_before + 1)
      fail($sformatf("%0d miss requests for Z, expected 1", requests.size() - requests_before));

    // The fill of Z, with issue held
    fill_cycle = -1;
    for (int i = fill_mark; i < monitor.fills.size(); i++) begin
      if (monitor.fills[i].line == z_line && fill_cycle < 0) begin
        fill_cycle = monitor.fills[i].cycle;
        $display("  fill of Z writes way %0d of set %0d, banks %h, issue_hold %b",
                 monitor.fills[i].way, set, monitor.fills[i].banks, monitor.fills[i].held);
        if (monitor.fills[i].held !== 1'b1) fail("the fill wrote while issue was not held");
        if (monitor.fills[i].way !== 2'(victim))
          fail($sformatf("the fill of Z wrote way %0d, the miss chose way %0d",
                         monitor.fills[i].way, victim));
      end
    end
    if (fill_cycle < 0) fail($sformatf("no fill of Z in set %0d", set));

    // Hit check of every replay after Z's fill
    replays = 0;
    for (int i = mark; i < monitor.lookups.size(); i++) begin
      lookup_record_t record;
      record = monitor.lookups[i];
      if (!record.replay || record.line != z_line || record.cycle < fill_cycle) continue;
      replays++;
      $display("  replay %0d of Z %s way %0d, reads banks %h", replays,
               record.hit === 1'b1 ? "hits" : "misses, compare gave", record.way, record.banks);
      if (record.hit !== 1'b1)
        fail($sformatf("replay %0d of Z missed after its fill", replays));
      else if (record.way !== 2'(victim))
        fail($sformatf("replay %0d of Z hit way %0d, the fill wrote way %0d", replays, record.way,
                       victim));
    end
    if (replays != parked)
      fail($sformatf("%0d replays of Z after its fill, expected %0d", replays, parked));
    if (way_of(z_line) != victim || way_of(evicted) >= 0)
      fail($sformatf("ports show Z in way %0d and %s in way %0d", way_of(z_line),
                     line_text(evicted), way_of(evicted)));
    end_case();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_filter));
    random_state = seed_state(seed, 31);
    l1.seed(seed);
    axi.seed(seed);
    l1.ready_pct   = 100;
    l1.latency_min = 10;
    l1.latency_max = 10;
    l1.order       = l1.ORDER_OLDEST;

    repeat (12) @(posedge clk);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    while (l1.credits != 2 && cycle < 200) @(posedge clk);
    if (l1.credits != 2) fail("fill credits not returned after reset");
    configure();
    precondition();
    case_name = "setup";
    warm(tile_line(BIG_SET[0], BIG_ROW), 0);
    warm(tile_line(BIG_SET[1], BIG_ROW), 0);

    // Set pairs {2 + 4i, 3 + 4i}. Even P looks up upwards, odd P downwards,
    // so Z falls in both bank halves.
    for (int copy = 0; copy < 2; copy++)
      for (int gap = 1; gap <= 3; gap++)
        for (int down = 0; down < 2; down++)
          r15_case(2 + 4 * (6 * copy + 2 * (gap - 1) + down) + down, gap, copy, 1'b0, 1'b0);
    r15_case(50, 1, 0, 1'b1, 1'b0);
    r15_case(55, 1, 1, 1'b1, 1'b0);
    r15_case(58, 1, 0, 1'b0, 1'b1);

    r16_case(64, 0, 1, 1'b0);
    r16_case(67, 0, 1, 1'b0);
    r16_case(70, 1, 1, 1'b0);
    r16_case(73, 1, 1, 1'b0);
    r16_case(76, 0, 1, 1'b1);
    r16_case(79, 0, 2, 1'b0);
    r16_case(82, 1, 2, 1'b1);

    end_run();
  end

  // A run that hangs outside drain still ends
  initial begin
    #200us;
    fail("run did not finish in 200 us");
    end_run();
  end

endmodule
