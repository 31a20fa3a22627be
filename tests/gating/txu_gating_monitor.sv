// ============================================================================
// txu_gating_monitor.sv : lookup, fill and replay recorder
// ============================================================================

`timescale 1ns/1ps

module txu_gating_monitor
  import txu_gating_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lookup_valid,
  input  logic [77:0]  lookup_line,
  input  logic [1:0]   lookup_hit,
  input  logic [3:0]   hit_way,
  input  logic [1:0]   reserve,
  input  logic [3:0]   victim_way,
  input  logic [7:0]   set_valid,
  input  logic [255:0] tag_word,
  input  logic         replay_valid,
  input  logic         fill_write,
  input  logic [8:0]   head_id,
  input  logic [31:0]  head_tag,
  input  logic         issue_hold,
  input  logic [15:0]  bank_enable,
  input  logic [15:0]  bank_write
);

  lookup_record_t lookups[$];
  fill_record_t   fills[$];

  longint cycle         = 0;
  int     idle_cycles   = 0;
  int     last_set[2]   = '{-1, -1};
  bit     stage1_replay = 1'b0;
  int     read_pending  = -1;

  // ==========================================================================
  // Stage 2 of every lookup
  // ==========================================================================

  // Sampled at the compare edge, before the edge's own updates. The bank
  // read of a hit is taken one edge later, when the data macros sample.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (read_pending >= 0) begin
      lookups[read_pending].banks = bank_enable & ~bank_write;
      read_pending = -1;
    end

    if (!rst_n) begin
      idle_cycles   = 0;
      last_set      = '{-1, -1};
      stage1_replay = 1'b0;
    end else begin
      if (lookup_valid == 2'b00) begin
        idle_cycles++;
      end else begin
        for (int k = 0; k < 2; k++) begin
          lookup_record_t record;
          if (!lookup_valid[k]) continue;
          record.cycle        = cycle;
          record.copy         = k;
          record.line         = lookup_line[39*k +: 39];
          record.hit          = lookup_hit[k];
          record.way          = hit_way[2*k +: 2];
          record.replay       = stage1_replay && k == 0;
          record.gap          = idle_cycles;
          record.previous_set = last_set[k];
          record.reserved     = reserve[k];
          record.victim       = victim_way[2*k +: 2];
          record.victim_valid = set_valid[4*k + record.victim];
          record.victim_line  = {tag_word[128*k + 64*record.victim[1] + 32*record.victim[0] +: 32],
                                 record.line[6:0]};
          record.banks        = '0;
          lookups.push_back(record);
          if (lookup_hit[k] === 1'b1 && record.replay)
            read_pending = lookups.size() - 1;
          last_set[k] = int'(record.line[6:0]);
        end
        idle_cycles = 0;
      end
      stage1_replay = replay_valid;
    end
  end

  // ==========================================================================
  // Fill writes
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && fill_write) begin
      fill_record_t record;
      record.cycle = cycle;
      record.line  = {head_tag, head_id[8:2]};
      record.set   = int'(head_id[8:2]);
      record.way   = head_id[1:0];
      record.held  = issue_hold;
      record.banks = bank_write;
      fills.push_back(record);
    end
  end

endmodule
