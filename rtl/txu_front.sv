// ============================================================================
// txu_front.sv : front-end partition top
// ============================================================================

module txu_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [287:0] quad_data,

  output logic         issue_valid,
  output logic [1:0]   issue_lookup_valid,
  output logic [77:0]  issue_line,
  output logic [7:0]   issue_entry,
  output logic [7:0]   issue_lane_valid,
  output logic [7:0]   issue_lane_lookup,
  output logic [23:0]  issue_lane_word,
  output logic [127:0] issue_lane_slots,

  output logic         alloc_valid,
  output logic [3:0]   alloc_entry,
  output logic [127:0] alloc_weight,
  output logic [15:0]  alloc_half,
  output logic [15:0]  alloc_fetch,
  output logic         alloc_last,

  input  logic         issue_hold,
  input  logic         entry_free,

  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_wstrb,
  output logic [31:0]  reg_rdata,
  output logic         reg_busy,

  output logic         inval_request,
  input  logic         inval_done
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  // The reset register clears as soon as rst_n falls and releases one edge
  // after rst_n rises.
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_n <= 1'b0;
    else
      reset_n <= 1'b1;
  end

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        inval_done_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= 1'b0;
      addr_q <= 12'd0;
      inval_done_q <= 1'b0;
    end else begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      inval_done_q <= inval_done;
    end
  end

  always_ff @(posedge clk) begin
    wdata_q <= reg_wdata;
    wstrb_q <= reg_wstrb;
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic         quad_hold;
  logic         lod_idle;
  logic         lod_busy;
  logic         addrgen_busy;
  logic         sched_busy;
  logic         merge_busy;
  logic         win_valid;
  logic [3:0]   collapse;
  logic [815:0] descriptors;

  txu_regfile u_regfile (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .reg_write     (write_q),
    .reg_addr      (addr_q),
    .reg_wdata     (wdata_q),
    .reg_wstrb     (wstrb_q),
    .reg_rdata     (reg_rdata),
    .reg_busy      (reg_busy),
    .inval_request (inval_request),
    .inval_done    (inval_done_q),
    .quad_hold     (quad_hold),
    .quads_drained (lod_idle),
    .unit_busy     (lod_busy || addrgen_busy || merge_busy || sched_busy),
    .collapse      (collapse),
    .descriptors   (descriptors)
  );

  // ==========================================================================
  // Level of detail
  // ==========================================================================

  logic        lod_valid;
  logic        lod_ready;
  logic [79:0] lod_s;
  logic [79:0] lod_t;
  logic [3:0]  lod_mask;
  logic [3:0]  lod_wrap;
  logic [38:0] lod_base;
  logic [3:0]  lod_width_log;
  logic [3:0]  lod_height_log;
  logic [3:0]  lod_level;
  logic        lod_double;
  logic [4:0]  lod_weight;
  logic [3:0]  lod_fraction;
  logic        lod_quad_ready;

  txu_lod u_lod (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .quad_valid     (quad_valid),
    .quad_ready     (lod_quad_ready),
    .quad_data      (quad_data),
    .hold           (quad_hold),
    .idle           (lod_idle),
    .busy           (lod_busy),
    .descriptors    (descriptors),
    .collapse       (collapse),
    .out_valid      (lod_valid),
    .out_ready      (lod_ready),
    .out_s          (lod_s),
    .out_t          (lod_t),
    .out_mask       (lod_mask),
    .out_wrap       (lod_wrap),
    .out_base       (lod_base),
    .out_width_log  (lod_width_log),
    .out_height_log (lod_height_log),
    .out_level      (lod_level),
    .out_double     (lod_double),
    .out_weight     (lod_weight),
    .out_fraction   (lod_fraction)
  );

  // rst_n closes the port as soon as it falls. The registers behind it may
  // take the reset up to two edges later (the constraints' reset assertion).
  assign quad_ready = lod_quad_ready && rst_n;

  // ==========================================================================
  // Address generation
  // ==========================================================================

  logic         in_valid;
  logic         in_ready;
  logic [15:0]  in_fetch;
  logic [623:0] in_line;
  logic [47:0]  in_word;
  logic [15:0]  in_half;
  logic [127:0] in_weight;
  logic         in_last;

  txu_addrgen u_addrgen (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .quad_valid      (lod_valid),
    .quad_ready      (lod_ready),
    .quad_s          (lod_s),
    .quad_t          (lod_t),
    .quad_mask       (lod_mask),
    .quad_wrap       (lod_wrap),
    .quad_base       (lod_base),
    .quad_width_log  (lod_width_log),
    .quad_height_log (lod_height_log),
    .quad_level      (lod_level),
    .quad_double     (lod_double),
    .quad_weight     (lod_weight),
    .quad_fraction   (lod_fraction),
    .beat_valid      (in_valid),
    .beat_ready      (in_ready),
    .beat_fetch      (in_fetch),
    .beat_line       (in_line),
    .beat_word       (in_word),
    .beat_half       (in_half),
    .beat_weight     (in_weight),
    .beat_last       (in_last),
    .busy            (addrgen_busy)
  );

  // ==========================================================================
  // Footprint merger
  // ==========================================================================

  logic         win_ready;
  logic [15:0]  win_fetch_valid;
  logic [63:0]  win_slot_group;
  logic [63:0]  win_slot_size;
  logic [4:0]   win_group_count;
  logic [623:0] win_line;
  logic [47:0]  win_word;
  logic [127:0] win_weight;
  logic [15:0]  win_half;
  logic [15:0]  win_alloc_fetch;
  logic         win_last;

  txu_merge u_merge (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_fetch        (in_fetch),
    .in_line         (in_line),
    .in_word         (in_word),
    .in_half         (in_half),
    .in_weight       (in_weight),
    .in_last         (in_last),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_fetch_valid (win_fetch_valid),
    .win_slot_group  (win_slot_group),
    .win_slot_size   (win_slot_size),
    .win_group_count (win_group_count),
    .win_line        (win_line),
    .win_word        (win_word),
    .win_weight      (win_weight),
    .win_half        (win_half),
    .win_alloc_fetch (win_alloc_fetch),
    .win_last        (win_last),
    .busy            (merge_busy)
  );

  // ==========================================================================
  // Tap scheduler
  // ==========================================================================

  txu_sched u_sched (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .win_valid          (win_valid),
    .win_ready          (win_ready),
    .win_fetch_valid    (win_fetch_valid),
    .win_slot_group     (win_slot_group),
    .win_slot_size      (win_slot_size),
    .win_group_count    (win_group_count),
    .win_line           (win_line),
    .win_word           (win_word),
    .win_weight         (win_weight),
    .win_half           (win_half),
    .win_alloc_fetch    (win_alloc_fetch),
    .win_last           (win_last),
    .issue_hold         (issue_hold),
    .entry_free         (entry_free),
    .issue_valid        (issue_valid),
    .issue_lookup_valid (issue_lookup_valid),
    .issue_line         (issue_line),
    .issue_entry        (issue_entry),
    .issue_lane_valid   (issue_lane_valid),
    .issue_lane_lookup  (issue_lane_lookup),
    .issue_lane_word    (issue_lane_word),
    .issue_lane_slots   (issue_lane_slots),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_weight       (alloc_weight),
    .alloc_half         (alloc_half),
    .alloc_fetch        (alloc_fetch),
    .alloc_last         (alloc_last),
    .busy               (sched_busy)
  );

endmodule
