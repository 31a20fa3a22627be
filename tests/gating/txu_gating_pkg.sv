// ============================================================================
// txu_gating_pkg.sv : records of the gating monitor
// ============================================================================

`timescale 1ns/1ps

package txu_gating_pkg;

  // One lookup at its compare edge. The victim fields name the way that a
  // miss takes and what it held, and banks the data banks that a replay hit
  // reads.
  typedef struct {
    longint      cycle;
    int          copy;
    logic [38:0] line;
    logic        hit;
    logic [1:0]  way;
    bit          replay;
    int          gap;
    int          previous_set;
    bit          reserved;
    logic [1:0]  victim;
    logic        victim_valid;
    logic [38:0] victim_line;
    logic [15:0] banks;
  } lookup_record_t;

  typedef struct {
    longint      cycle;
    logic [38:0] line;
    int          set;
    logic [1:0]  way;
    logic        held;
    logic [15:0] banks;
  } fill_record_t;

endpackage
