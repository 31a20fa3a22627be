// ============================================================================
// txu_hit_latency_check.sv : hit latency from issue to the filter port
// ============================================================================

`timescale 1ns/1ps

module txu_hit_latency_check #(
  parameter int HIT_LATENCY = 6,
  parameter int FILL_MARGIN = 64
) (
  input logic       clk,
  input logic       rst_n,
  input logic       filter_valid,
  input logic       filter_ready,
  input logic       fill_valid,
  input logic       issue_valid,
  input logic [1:0] issue_lookup_valid,
  input logic [7:0] issue_entry,
  input logic       alloc_valid,
  input logic [3:0] alloc_entry
);

  localparam int READY_DEPTH = 1024;

  typedef struct {
    bit     issued;
    longint first_issue;
    longint last_issue;
  } beat_t;

  // ==========================================================================
  // State
  // ==========================================================================

  longint cycle       = 0;
  beat_t  beats[longint];
  longint owner[16];
  longint allocated   = 0;
  longint taken       = 0;
  longint prior_done  = -1;
  longint last_fill   = -1000000;
  bit     ready_seen[READY_DEPTH];
  int     timed       = 0;
  int     longest     = 0;
  int     shortest    = 0;
  string  test_name   = "directed";

  initial void'($value$plusargs("test=%s", test_name));

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Judgement of a taken beat
  // ==========================================================================

  // The next beat is at the head when prior_done lies before its due cycle.
  // A timed beat leaves its due cycle there rather than the cycle it was
  // taken, so a stream in which every beat is late by the same amount is
  // still timed beat after beat instead of each one waiting on the last.
  function automatic longint judge(beat_t beat);
    longint due;
    int     latency;
    bit     ready;
    if (!beat.issued || last_fill >= beat.first_issue - FILL_MARGIN) return cycle;

    due   = beat.last_issue + HIT_LATENCY;
    ready = 1'b1;
    if (cycle > due && cycle - due < READY_DEPTH) ready = ready_seen[due % READY_DEPTH];
    if (prior_done >= due || !ready) return cycle;

    latency = int'(cycle - beat.last_issue);
    if (timed == 0 || latency > longest)  longest  = latency;
    if (timed == 0 || latency < shortest) shortest = latency;
    timed++;
    if (latency != HIT_LATENCY)
      $error("hit latency: beat %0d taken in cycle %0d, %0d cycles after its last issue, expected %0d",
             taken, cycle, latency, HIT_LATENCY);
    return due;
  endfunction

  // ==========================================================================
  // Beat tracking
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      beats.delete();
      allocated  = 0;
      taken      = 0;
      prior_done = -1;
    end else if (!$isunknown({issue_valid, issue_lookup_valid, issue_entry, alloc_valid, alloc_entry})) begin
      ready_seen[cycle % READY_DEPTH] = filter_ready;
      if (fill_valid) last_fill = cycle;

      // Allocation ahead of issue, since a window can issue in the cycle that it gets its entry
      if (alloc_valid) begin
        beats[allocated]   = '{issued: 1'b0, first_issue: 0, last_issue: 0};
        owner[alloc_entry] = allocated;
        allocated++;
      end

      if (issue_valid) begin
        for (int k = 0; k < 2; k++) begin
          longint index;
          if (!issue_lookup_valid[k]) continue;
          index = owner[issue_entry[4*k +: 4]];
          if (!beats.exists(index)) continue;
          if (!beats[index].issued) beats[index].first_issue = cycle;
          beats[index].issued     = 1'b1;
          beats[index].last_issue = cycle;
        end
      end

      if (filter_valid === 1'b1 && filter_ready) begin
        if (beats.exists(taken)) begin
          prior_done = judge(beats[taken]);
          beats.delete(taken);
        end else begin
          prior_done = cycle;
        end
        taken++;
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // The directed, workload and peak runs always hold hit beats at the head,
  // so one of them that times none has lost the check. A stream made late
  // from its first beat after the fills times nothing in the peak runs.
  final begin
    if (timed == 0) begin
      $display("hit latency: no hit beat timed");
      if (test_name == "directed" || test_name == "workload" || test_name == "peak" ||
          test_name == "peak2")
        $error("hit latency: the %s run timed no hit beat", test_name);
    end else begin
      $display("hit latency: %0d hit beats timed, %0d to %0d cycles", timed, shortest, longest);
      $display("FIGURE hit_latency_cycles %0d", longest);
    end
  end

endmodule
