// ============================================================================
// txu_tb_latency.svh : hit latency from issue to the filter port
// ============================================================================

  // ==========================================================================
  // Partition probes
  // ==========================================================================

  // Port nets of the partition instance, which every netlist keeps by name
  wire       probe_issue_valid  = dut.u_front.issue_valid;
  wire [1:0] probe_lookup_valid = dut.u_front.issue_lookup_valid;
  wire [7:0] probe_issue_entry  = dut.u_front.issue_entry;
  wire       probe_alloc_valid  = dut.u_front.alloc_valid;
  wire [3:0] probe_alloc_entry  = dut.u_front.alloc_entry;

  // ==========================================================================
  // Hit latency
  // ==========================================================================

  localparam int HIT_LATENCY = 6;
  localparam int FILL_MARGIN = 64;
  localparam int READY_DEPTH = 1024;

  typedef struct {
    bit     issued;
    longint first_issue;
    longint last_issue;
  } hit_beat_t;

  hit_beat_t hit_beats[longint];
  longint    hit_owner[16];
  longint    hit_allocated   = 0;
  longint    hit_left        = 0;
  longint    hit_prior_leave = -1;
  longint    hit_last_fill   = -1000000;
  bit        hit_ready_seen[READY_DEPTH];
  int        hit_measured    = 0;
  int        hit_longest     = 0;
  int        hit_shortest    = 0;

  function automatic void hit_beat_left(hit_beat_t beat);
    longint issue, presented;
    int     latency;
    bit     head, ready;
    if (!beat.issued) return;
    if (hit_last_fill >= beat.first_issue - FILL_MARGIN) return;

    issue     = beat.last_issue;
    presented = issue + HIT_LATENCY;
    latency   = int'(cycle - issue);
    head      = hit_prior_leave < presented;
    ready     = 1'b1;
    if (cycle > presented && cycle - presented < READY_DEPTH)
      ready = hit_ready_seen[presented % READY_DEPTH];
    if (!head || !ready) return;

    if (hit_measured == 0 || latency > hit_longest)  hit_longest  = latency;
    if (hit_measured == 0 || latency < hit_shortest) hit_shortest = latency;
    hit_measured++;
    if (latency != HIT_LATENCY) begin
      fail($sformatf("hit beat %0d left %0d cycles after its last issue, expected %0d",
                     hit_left, latency, HIT_LATENCY));
      $error("hit latency %0d cycles, expected %0d", latency, HIT_LATENCY);
    end
  endfunction

  always @(posedge clk) begin
    hit_beat_t beat;
    if (!rst_n) begin
      hit_beats.delete();
      hit_allocated   = 0;
      hit_left        = 0;
      hit_prior_leave = -1;
    end else if (!$isunknown({probe_issue_valid, probe_lookup_valid, probe_issue_entry,
                              probe_alloc_valid, probe_alloc_entry})) begin
      hit_ready_seen[cycle % READY_DEPTH] = filter_ready;
      if (fill_valid) hit_last_fill = cycle;

      // Allocation before issue, since a window may issue as it receives its entry
      if (probe_alloc_valid) begin
        beat = '{issued: 1'b0, first_issue: 0, last_issue: 0};
        hit_beats[hit_allocated]     = beat;
        hit_owner[probe_alloc_entry] = hit_allocated;
        hit_allocated++;
      end
      if (probe_issue_valid) begin
        for (int k = 0; k < 2; k++) begin
          longint owner;
          if (!probe_lookup_valid[k]) continue;
          owner = hit_owner[probe_issue_entry[4*k +: 4]];
          if (!hit_beats.exists(owner)) continue;
          if (!hit_beats[owner].issued) hit_beats[owner].first_issue = cycle;
          hit_beats[owner].issued     = 1'b1;
          hit_beats[owner].last_issue = cycle;
        end
      end

      if (filter_valid === 1'b1 && filter_ready) begin
        if (hit_beats.exists(hit_left)) begin
          hit_beat_left(hit_beats[hit_left]);
          hit_beats.delete(hit_left);
        end
        hit_left++;
        hit_prior_leave = cycle;
      end
    end
  end

  task automatic report_hit_latency();
    if (hit_measured == 0) return;
    $display("hit latency: %0d hit beats measured, %0d to %0d cycles", hit_measured,
             hit_shortest, hit_longest);
    $display("FIGURE bench_hit_latency_cycles %0d", hit_longest);
  endtask
