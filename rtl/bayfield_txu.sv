// ============================================================================
// bayfield_txu.sv : Bayfield-TXU top level
// ============================================================================

module bayfield_txu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [287:0] quad_data,

  output logic         filter_valid,
  input  logic         filter_ready,
  output logic [639:0] filter_data,
  output logic         filter_last,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [47:0]  miss_data,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  input  logic [8:0]   fill_id,
  output logic         fill_credit,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  logic core_rst_n;
  logic axi_reset_n;

  txu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  txu_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .rst_n_sync (axi_reset_n)
  );

  // Chains 8 to 15 are stitched in the layout
  assign scan_out[15:8] = 8'd0;

  // ==========================================================================
  // Front end partition
  // ==========================================================================

  logic         issue_valid;
  logic [1:0]   issue_lookup_valid;
  logic [77:0]  issue_line;
  logic [7:0]   issue_entry;
  logic [7:0]   issue_lane_valid;
  logic [7:0]   issue_lane_lookup;
  logic [23:0]  issue_lane_word;
  logic [127:0] issue_lane_slots;
  logic         alloc_valid;
  logic [3:0]   alloc_entry;
  logic [127:0] alloc_weight;
  logic [15:0]  alloc_half;
  logic [15:0]  alloc_fetch;
  logic         alloc_last;
  logic         issue_hold;
  logic         entry_free;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_wstrb;
  logic [31:0]  reg_rdata;
  logic         reg_busy;
  logic         inval_request;
  logic         inval_done;

  txu_front u_front (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0]),
    .quad_valid         (quad_valid),
    .quad_ready         (quad_ready),
    .quad_data          (quad_data),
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
    .issue_hold         (issue_hold),
    .entry_free         (entry_free),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_wstrb          (reg_wstrb),
    .reg_rdata          (reg_rdata),
    .reg_busy           (reg_busy),
    .inval_request      (inval_request),
    .inval_done         (inval_done)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  txu_axi u_axi (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_port    (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_reset_n),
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
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata),
    .reg_busy      (reg_busy)
  );

  // ==========================================================================
  // Core outputs
  // ==========================================================================

  // The core reset closes these outputs as soon as it falls. The registers
  // behind them may take the reset up to two edges later (the constraints'
  // reset assertion).
  logic miss_request;
  logic credit_return;
  logic beat_valid;

  assign miss_valid   = miss_request && core_rst_n;
  assign fill_credit  = credit_return && core_rst_n;
  assign filter_valid = beat_valid && core_rst_n;

  // ==========================================================================
  // Cache control
  // ==========================================================================

  logic [7:0]   s2_lane_valid;
  logic [31:0]  s2_lane_bank;
  logic [63:0]  s2_lane_index;
  logic [127:0] s2_lane_slots;
  logic [7:0]   s2_lane_set;
  logic [1:0]   s2_set_valid;
  logic [7:0]   s2_set_entry;
  logic         fill_write;
  logic [7:0]   fill_index;
  logic         fill_bank_half;
  logic [511:0] fill_line;

  logic         replay_valid;
  logic [38:0]  replay_line;
  logic [3:0]   replay_entry;
  logic [7:0]   replay_lane_valid;
  logic [23:0]  replay_lane_word;
  logic [127:0] replay_lane_slots;
  logic [1:0]   lookup_valid;
  logic [77:0]  lookup_line;
  logic [7:0]   lookup_entry;
  logic [15:0]  lookup_lanes;
  logic [23:0]  lookup_lane_word;
  logic [127:0] lookup_lane_slots;
  logic [1:0]   lookup_hit;
  logic [1:0]   victim_valid;
  logic [3:0]   victim_way;
  logic [1:0]   reserve;
  logic         tag_read;
  logic [8:0]   head_id;
  logic [31:0]  head_tag;
  logic         head_pending;
  logic         replay_enable;
  logic         replay_more;
  logic         replay_near_full;
  logic         cache_clear;
  logic         tags_idle;
  logic         miss_empty;
  logic         fill_empty;

  txu_tags u_tags (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_lookup_valid (issue_lookup_valid),
    .issue_line         (issue_line),
    .issue_entry        (issue_entry),
    .issue_lane_valid   (issue_lane_valid),
    .issue_lane_lookup  (issue_lane_lookup),
    .issue_lane_word    (issue_lane_word),
    .issue_lane_slots   (issue_lane_slots),
    .replay_valid       (replay_valid),
    .replay_enable      (replay_enable),
    .replay_line        (replay_line),
    .replay_entry       (replay_entry),
    .replay_lane_valid  (replay_lane_valid),
    .replay_lane_word   (replay_lane_word),
    .replay_lane_slots  (replay_lane_slots),
    .lookup_valid       (lookup_valid),
    .lookup_line        (lookup_line),
    .lookup_entry       (lookup_entry),
    .lookup_lanes       (lookup_lanes),
    .lookup_lane_word   (lookup_lane_word),
    .lookup_lane_slots  (lookup_lane_slots),
    .lookup_hit         (lookup_hit),
    .victim_valid       (victim_valid),
    .victim_way         (victim_way),
    .reserve            (reserve),
    .tag_read           (tag_read),
    .fill_write         (fill_write),
    .head_id            (head_id),
    .head_tag           (head_tag),
    .s2_lane_valid      (s2_lane_valid),
    .s2_lane_bank       (s2_lane_bank),
    .s2_lane_index      (s2_lane_index),
    .s2_lane_slots      (s2_lane_slots),
    .s2_lane_set        (s2_lane_set),
    .s2_set_valid       (s2_set_valid),
    .s2_set_entry       (s2_set_entry),
    .invalidate         (cache_clear),
    .idle               (tags_idle)
  );

  txu_miss u_miss (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_line       (lookup_line),
    .lookup_entry      (lookup_entry),
    .lookup_lanes      (lookup_lanes),
    .lookup_lane_word  (lookup_lane_word),
    .lookup_lane_slots (lookup_lane_slots),
    .lookup_hit        (lookup_hit),
    .victim_valid      (victim_valid),
    .victim_way        (victim_way),
    .reserve           (reserve),
    .miss_valid        (miss_request),
    .miss_ready        (miss_ready),
    .miss_data         (miss_data),
    .head_id           (head_id),
    .head_pending      (head_pending),
    .head_tag          (head_tag),
    .fill_write        (fill_write),
    .replay_enable     (replay_enable),
    .replay_more       (replay_more),
    .replay_near_full  (replay_near_full),
    .replay_valid      (replay_valid),
    .replay_line       (replay_line),
    .replay_entry      (replay_entry),
    .replay_lane_valid (replay_lane_valid),
    .replay_lane_word  (replay_lane_word),
    .replay_lane_slots (replay_lane_slots),
    .empty             (miss_empty)
  );

  txu_fill u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_id          (fill_id),
    .fill_credit      (credit_return),
    .issue_hold       (issue_hold),
    .fill_write       (fill_write),
    .fill_index       (fill_index),
    .fill_bank_half   (fill_bank_half),
    .fill_line        (fill_line),
    .head_id          (head_id),
    .head_pending     (head_pending),
    .tag_read         (tag_read),
    .replay_enable    (replay_enable),
    .replay_more      (replay_more),
    .replay_near_full (replay_near_full),
    .empty            (fill_empty)
  );

  // ==========================================================================
  // Data banks and crossbars
  // ==========================================================================

  logic [15:0]   bank_enable;
  logic [15:0]   bank_write;
  logic [127:0]  bank_address;
  logic [1023:0] bank_write_data;
  logic [1023:0] bank_read_data;
  logic [7:0]    s3_lane_valid;
  logic [31:0]   s3_lane_bank;
  logic [127:0]  s3_lane_slots;
  logic [7:0]    s3_lane_set;
  logic [1:0]    s3_set_valid;
  logic [7:0]    s3_set_entry;
  logic [7:0]    write_entry;
  logic [31:0]   write_slots;
  logic [1023:0] write_texel;
  logic [255:0]  entry_half;

  txu_bank_xbar u_bank_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s2_lane_valid   (s2_lane_valid),
    .s2_lane_bank    (s2_lane_bank),
    .s2_lane_index   (s2_lane_index),
    .s2_lane_slots   (s2_lane_slots),
    .s2_lane_set     (s2_lane_set),
    .s2_set_valid    (s2_set_valid),
    .s2_set_entry    (s2_set_entry),
    .fill_write      (fill_write),
    .fill_index      (fill_index),
    .fill_bank_half  (fill_bank_half),
    .fill_line       (fill_line),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .s3_lane_valid   (s3_lane_valid),
    .s3_lane_bank    (s3_lane_bank),
    .s3_lane_slots   (s3_lane_slots),
    .s3_lane_set     (s3_lane_set),
    .s3_set_valid    (s3_set_valid),
    .s3_set_entry    (s3_set_entry)
  );

  txu_banks u_banks (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  txu_return_xbar u_return_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s3_lane_valid  (s3_lane_valid),
    .s3_lane_bank   (s3_lane_bank),
    .s3_lane_slots  (s3_lane_slots),
    .s3_lane_set    (s3_lane_set),
    .s3_set_valid   (s3_set_valid),
    .s3_set_entry   (s3_set_entry),
    .bank_read_data (bank_read_data),
    .entry_half     (entry_half),
    .write_entry    (write_entry),
    .write_slots    (write_slots),
    .write_texel    (write_texel)
  );

  // ==========================================================================
  // Output queue
  // ==========================================================================

  txu_outq u_outq (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .alloc_valid  (alloc_valid),
    .alloc_entry  (alloc_entry),
    .alloc_weight (alloc_weight),
    .alloc_half   (alloc_half),
    .alloc_fetch  (alloc_fetch),
    .alloc_last   (alloc_last),
    .write_entry  (write_entry),
    .write_slots  (write_slots),
    .write_texel  (write_texel),
    .entry_half   (entry_half),
    .filter_valid (beat_valid),
    .filter_ready (filter_ready),
    .filter_data  (filter_data),
    .filter_last  (filter_last),
    .entry_free   (entry_free)
  );

  // ==========================================================================
  // Cache invalidation
  // ==========================================================================

  // The clear waits for the tag and bank pipeline, the miss table, the
  // replay buffer and the fill buffer to empty, so it never meets a lookup,
  // a reservation or a fill write. The partition sees its entries freed as
  // soon as the last beat loads the output register, so the clear also
  // waits for that beat to be taken at the filter port.
  logic inval_request_q;
  logic cache_quiet;

  assign cache_quiet = tags_idle && !(|s3_set_valid) && miss_empty && fill_empty && !beat_valid;
  assign cache_clear = inval_request_q && !inval_done && cache_quiet;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inval_request_q <= 1'b0;
      inval_done      <= 1'b0;
    end else begin
      inval_request_q <= inval_request;
      if (cache_clear)
        inval_done <= 1'b1;
      else if (!inval_request_q)
        inval_done <= 1'b0;
    end
  end

  // The checks judge the state only once the core reset has acted: before
  // that the registers hold whatever they powered up with. The flag feeds
  // nothing but the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      checks_armed <= 1'b1;
  end

  // Four-phase order: the request rises only while inval_done is low and
  // falls only once inval_done is high
  always_ff @(posedge clk) begin
    if (checks_armed && core_rst_n) begin
      assert (!(inval_request && !inval_request_q && inval_done));
      assert (!(!inval_request && inval_request_q && !inval_done));
    end
  end

endmodule
