// ============================================================================
// commit_order_tb.sv : a descriptor commit against quads in flight
// ============================================================================
//
// Interface specification, section 3.1: quads already accepted use the
// descriptor that was in force when they were accepted, and a commit waits
// until no accepted quad remains before address generation.
//
// Two copies of the partition take the same quads, all on descriptor 0,
// and descriptor 0 gets a new base and size part way:
// - dut: the size is written on the cycle after quad CHANGE_AT is taken,
//   while the quads before it are still in the level-of-detail pipeline,
//   and quads keep being offered; the quads taken until quad_ready falls
//   (SPLIT of them) were accepted under the old descriptor;
// - ref: the first SPLIT quads go in, the partition drains, the size is
//   written, and the quads go on once the commit is done.
// The level-of-detail unit's output for every quad, in order, must be the
// same in both copies; in ref quad SPLIT - 1 must carry the old base and
// quad SPLIT the new one, and SPLIT must exceed CHANGE_AT + 1. The run
// prints 'commit_order: PASS' or ends with $error.

`timescale 1ns / 1ps

module commit_order_tb;

  localparam int QUADS     = 40;
  localparam int CHANGE_AT = 24;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial forever begin
    #0.5 clk = 1'b1;
    #0.5 clk = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Quads: pixels 2x2 in u and v, steps that give levels around 0 to 3
  // --------------------------------------------------------------------------
  logic [287:0] quads [QUADS];

  function automatic logic [31:0] coordinate(input logic [22:0] mantissa);
    return {1'b0, 8'd126, mantissa};
  endfunction

  initial begin
    logic [22:0] u0, v0, du, dv;
    for (int q = 0; q < QUADS; q++) begin
      u0 = 23'($urandom_range(0, 23'h3f_ffff));
      v0 = 23'($urandom_range(0, 23'h3f_ffff));
      du = 23'($urandom_range(23'h0_1000, 23'h4_0000));
      dv = 23'($urandom_range(23'h0_1000, 23'h4_0000));
      quads[q] = {2'd0, 2'd0,            // wrap v, wrap u: repeat
                  6'h3f, 6'h00,          // maximum and minimum LOD
                  8'h00,                 // LOD bias
                  4'hf,                  // pixel mask
                  4'd0,                  // descriptor 0
                  coordinate(v0 + dv), coordinate(u0 + du),
                  coordinate(v0 + dv), coordinate(u0),
                  coordinate(v0),      coordinate(u0 + du),
                  coordinate(v0),      coordinate(u0)};
    end
  end

  // --------------------------------------------------------------------------
  // Two partitions
  // --------------------------------------------------------------------------
  logic ref_done;
  logic dut_done;
  int   split;

  commit_order_driver #(.EARLY(1'b0), .QUADS(QUADS), .CHANGE_AT(CHANGE_AT)) u_ref (
    .clk (clk), .rst_n (rst_n), .quads (quads), .split_in (split), .split_out (),
    .done (ref_done));
  commit_order_driver #(.EARLY(1'b1), .QUADS(QUADS), .CHANGE_AT(CHANGE_AT)) u_dut (
    .clk (clk), .rst_n (rst_n), .quads (quads), .split_in (-1), .split_out (split),
    .done (dut_done));

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  initial begin
    int errors;
    errors = 0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    fork
      wait (ref_done && dut_done);
      begin
        repeat (20000) @(posedge clk);
        $error("commit_order: time-out, ref %0d and dut %0d of %0d quads out",
               u_ref.lod_out.size(), u_dut.lod_out.size(), QUADS);
        $finish;
      end
    join_any
    if (u_ref.lod_out.size() != QUADS || u_dut.lod_out.size() != QUADS) begin
      $display("commit_order: ref gave %0d and dut %0d quads, %0d sent",
               u_ref.lod_out.size(), u_dut.lod_out.size(), QUADS);
      errors++;
    end else begin
      if (split <= CHANGE_AT + 1 || split >= QUADS) begin
        $display("commit_order: dut took %0d quads before quad_ready fell, want %0d to %0d",
                 split, CHANGE_AT + 2, QUADS - 1);
        errors++;
      end else if (u_ref.lod_out[split - 1][38:0] != u_ref.OLD_BASE ||
                   u_ref.lod_out[split][38:0] != u_ref.NEW_BASE) begin
        $display("commit_order: ref quads %0d and %0d carry bases %h and %h, want %h and %h",
                 split - 1, split, u_ref.lod_out[split - 1][38:0],
                 u_ref.lod_out[split][38:0], u_ref.OLD_BASE, u_ref.NEW_BASE);
        errors++;
      end
      for (int q = 0; q < QUADS; q++)
        if (u_ref.lod_out[q] !== u_dut.lod_out[q]) begin
          $display("commit_order: quad %0d differs: base %h and %h, width log %0d and %0d, level %0d and %0d",
                   q, u_ref.lod_out[q][38:0], u_dut.lod_out[q][38:0],
                   u_ref.lod_out[q][42:39], u_dut.lod_out[q][42:39],
                   u_ref.lod_out[q][50:47], u_dut.lod_out[q][50:47]);
          errors++;
        end
    end
    if (errors == 0) begin
      $display("commit_order: %0d quads alike in both copies; in dut the size write followed quad %0d, and quads %0d to %0d were taken under the old descriptor",
               QUADS, CHANGE_AT, CHANGE_AT + 1, split - 1);
      $display("commit_order: PASS");
    end else begin
      $error("commit_order: FAIL, %0d differences", errors);
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// One partition, its quads, its register writes and its free pulses
// ----------------------------------------------------------------------------
// Inputs change at the falling edge of clk and outputs are read there, so
// that no value races the rising edge.
module commit_order_driver #(
  parameter bit EARLY     = 1'b0,
  parameter int QUADS     = 40,
  parameter int CHANGE_AT = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [287:0] quads [QUADS],
  input  int           split_in,
  output int           split_out,
  output logic         done
);

  localparam logic [11:0] BASE_LO  = 12'h100;
  localparam logic [11:0] BASE_HI  = 12'h104;
  localparam logic [11:0] SIZE     = 12'h108;
  localparam logic [38:0] OLD_BASE = 39'h12_3456_7000;
  localparam logic [38:0] NEW_BASE = 39'h45_6789_a000;
  localparam logic [31:0] OLD_SIZE = 32'h0000_0578;  // last 5, hl 7, wl 8
  localparam logic [31:0] NEW_SIZE = 32'h0000_0245;  // last 2, hl 4, wl 5

  logic         quad_valid = 1'b0;
  logic         quad_ready;
  logic [287:0] quad_data  = '0;
  logic         reg_write  = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic [3:0]   reg_wstrb  = '0;
  logic         reg_busy;
  logic         alloc_valid;
  logic [7:0]   free_delay = '0;

  txu_front u_front (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (),
    .quad_valid         (quad_valid),
    .quad_ready         (quad_ready),
    .quad_data          (quad_data),
    .issue_valid        (),
    .issue_lookup_valid (),
    .issue_line         (),
    .issue_entry        (),
    .issue_lane_valid   (),
    .issue_lane_lookup  (),
    .issue_lane_word    (),
    .issue_lane_slots   (),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (),
    .alloc_weight       (),
    .alloc_half         (),
    .alloc_fetch        (),
    .alloc_last         (),
    .issue_hold         (1'b0),
    .entry_free         (free_delay[7]),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_wstrb          (reg_wstrb),
    .reg_rdata          (),
    .reg_busy           (reg_busy),
    .inval_request      (),
    .inval_done         (1'b0)
  );

  // Each output queue entry comes back eight cycles after it is taken
  always @(negedge clk)
    free_delay = {free_delay[6:0], alloc_valid};

  // The level-of-detail unit's output, one record a quad, taken at the
  // rising edge that follows
  logic [50:0] lod_out [$];

  always @(negedge clk)
    if (u_front.lod_valid && u_front.lod_ready)
      lod_out.push_back({u_front.lod_level, u_front.lod_height_log,
                         u_front.lod_width_log, u_front.lod_base});

  // Called at a falling edge; returns at the falling edge after the write
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    reg_wstrb = 4'hf;
    @(negedge clk);
    reg_write = 1'b0;
  endtask

  // The partition registers its register port once, so reg_busy follows a
  // write by two edges
  task automatic wait_commit();
    repeat (2) @(negedge clk);
    while (reg_busy) @(negedge clk);
  endtask

  // dut: the size write on the cycle after quad CHANGE_AT is taken, while
  // the quad loop goes on. split_out counts the quads taken before
  // quad_ready falls for it: those must keep the old descriptor.
  event size_now;
  logic size_written = 1'b0;

  initial begin
    @size_now;
    write_register(SIZE, NEW_SIZE);
    size_written = 1'b1;
  end

  initial begin
    bit changed;
    done      = 1'b0;
    split_out = -1;
    changed   = 1'b0;
    wait (rst_n);
    @(negedge clk);
    write_register(BASE_LO, OLD_BASE[31:0]);
    write_register(BASE_HI, {25'd0, OLD_BASE[38:32]});
    write_register(SIZE, OLD_SIZE);
    wait_commit();
    // The shadow base is copied only by the next size write
    write_register(BASE_LO, NEW_BASE[31:0]);
    write_register(BASE_HI, {25'd0, NEW_BASE[38:32]});
    for (int q = 0; q < QUADS; q++) begin
      // ref: the same split as dut, with the partition drained first
      if (!EARLY && q > CHANGE_AT && !changed) begin
        if (split_in < 0) begin
          quad_valid = 1'b0;
          while (split_in < 0) @(negedge clk);
        end
        if (q == split_in) begin
          quad_valid = 1'b0;
          repeat (100) @(negedge clk);
          write_register(SIZE, NEW_SIZE);
          wait_commit();
          changed = 1'b1;
        end
      end
      quad_valid = 1'b1;
      quad_data  = quads[q];
      while (!quad_ready) begin
        if (EARLY && size_written && split_out < 0)
          split_out = q;
        @(negedge clk);
      end
      @(negedge clk);
      if (EARLY && q == CHANGE_AT)
        -> size_now;
    end
    quad_valid = 1'b0;
    repeat (300) @(negedge clk);
    done = 1'b1;
  end

endmodule
