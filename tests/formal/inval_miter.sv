// ============================================================================
// inval_miter.sv : top against its cache clear mutant
// ============================================================================

module inval_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         axi_clk,
  input logic         axi_rst_n,
  input logic         quad_valid,
  input logic [287:0] quad_data,
  input logic         filter_ready,
  input logic         miss_ready,
  input logic         fill_valid,
  input logic [511:0] fill_data,
  input logic [8:0]   fill_id,
  input logic         s_axi_awvalid,
  input logic [11:0]  s_axi_awaddr,
  input logic         s_axi_wvalid,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_bready,
  input logic         s_axi_arvalid,
  input logic [11:0]  s_axi_araddr,
  input logic         s_axi_rready,
  input logic         scan_en,
  input logic [15:0]  scan_in
);

  // Outputs of each copy
  typedef struct packed {
    logic         quad_ready;
    logic         filter_valid;
    logic [639:0] filter_data;
    logic         filter_last;
    logic         miss_valid;
    logic [47:0]  miss_data;
    logic         fill_credit;
    logic         s_axi_awready;
    logic         s_axi_wready;
    logic         s_axi_bvalid;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arready;
    logic         s_axi_rvalid;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic [15:0]  scan_out;
  } top_out_t;

  top_out_t gold_out;
  top_out_t gate_out;

  bayfield_txu gold (
    .clk, .rst_n, .axi_clk, .axi_rst_n, .quad_valid, .quad_data, .filter_ready, .miss_ready,
    .fill_valid, .fill_data, .fill_id, .s_axi_awvalid, .s_axi_awaddr, .s_axi_wvalid,
    .s_axi_wdata, .s_axi_wstrb, .s_axi_bready, .s_axi_arvalid, .s_axi_araddr, .s_axi_rready,
    .scan_en, .scan_in,
    .quad_ready    (gold_out.quad_ready),
    .filter_valid  (gold_out.filter_valid),
    .filter_data   (gold_out.filter_data),
    .filter_last   (gold_out.filter_last),
    .miss_valid    (gold_out.miss_valid),
    .miss_data     (gold_out.miss_data),
    .fill_credit   (gold_out.fill_credit),
    .s_axi_awready (gold_out.s_axi_awready),
    .s_axi_wready  (gold_out.s_axi_wready),
    .s_axi_bvalid  (gold_out.s_axi_bvalid),
    .s_axi_bresp   (gold_out.s_axi_bresp),
    .s_axi_arready (gold_out.s_axi_arready),
    .s_axi_rvalid  (gold_out.s_axi_rvalid),
    .s_axi_rdata   (gold_out.s_axi_rdata),
    .s_axi_rresp   (gold_out.s_axi_rresp),
    .scan_out      (gold_out.scan_out)
  );

  bayfield_txu_mutant gate (
    .clk, .rst_n, .axi_clk, .axi_rst_n, .quad_valid, .quad_data, .filter_ready, .miss_ready,
    .fill_valid, .fill_data, .fill_id, .s_axi_awvalid, .s_axi_awaddr, .s_axi_wvalid,
    .s_axi_wdata, .s_axi_wstrb, .s_axi_bready, .s_axi_arvalid, .s_axi_araddr, .s_axi_rready,
    .scan_en, .scan_in,
    .quad_ready    (gate_out.quad_ready),
    .filter_valid  (gate_out.filter_valid),
    .filter_data   (gate_out.filter_data),
    .filter_last   (gate_out.filter_last),
    .miss_valid    (gate_out.miss_valid),
    .miss_data     (gate_out.miss_data),
    .fill_credit   (gate_out.fill_credit),
    .s_axi_awready (gate_out.s_axi_awready),
    .s_axi_wready  (gate_out.s_axi_wready),
    .s_axi_bvalid  (gate_out.s_axi_bvalid),
    .s_axi_bresp   (gate_out.s_axi_bresp),
    .s_axi_arready (gate_out.s_axi_arready),
    .s_axi_rvalid  (gate_out.s_axi_rvalid),
    .s_axi_rdata   (gate_out.s_axi_rdata),
    .s_axi_rresp   (gate_out.s_axi_rresp),
    .scan_out      (gate_out.scan_out)
  );

  // Inputs of the cut units and the tag macros, which both copies must drive alike
`define SAME(name) (gold.name == gate.name)

  logic inputs_same;

  assign inputs_same =
      `SAME(core_rst_n) && `SAME(axi_reset_n) && `SAME(inval_done) &&
      `SAME(lookup_valid) && `SAME(lookup_line) && `SAME(lookup_entry) && `SAME(lookup_lanes) &&
      `SAME(lookup_lane_word) && `SAME(lookup_lane_slots) && `SAME(lookup_hit) &&
      `SAME(victim_valid) && `SAME(victim_way) &&
      `SAME(s2_lane_valid) && `SAME(s2_lane_bank) && `SAME(s2_lane_index) && `SAME(s2_lane_slots) &&
      `SAME(s2_lane_set) && `SAME(s2_set_valid) && `SAME(s2_set_entry) && `SAME(tags_idle) &&
      `SAME(u_tags.tag_enable) && `SAME(u_tags.tag_write) && `SAME(u_tags.tag_address) &&
      `SAME(u_tags.merged);

`undef SAME

  // Core reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (!gold.core_rst_n);
  end

  // Partition guarantee, proved by the front task
  logic [1:0] age = 2'd0;
  logic       done_1;
  logic       done_2;

  always_ff @(posedge clk) begin
    if (age != 2'd2)
      age <= age + 2'd1;
    done_1 <= gold.inval_done;
    done_2 <= done_1;
  end

  always_comb begin
    if (age == 2'd2 && done_2)
      assume (!gold.inval_request);
  end

  // Fill unit guarantee, proved by the fill task
  logic write_1;
  logic reset_1;
  logic empty_1;

  always_ff @(posedge clk) begin
    write_1 <= gold.fill_write;
    reset_1 <= gold.core_rst_n;
    empty_1 <= gold.fill_empty;
  end

  always_comb begin
    assume (!(gold.fill_write && gold.fill_empty));
    if (!first) begin
      assume (!(gold.fill_write && empty_1));
      assume (!(write_1 && reset_1 && gold.fill_empty));
    end
  end

  // Equivalence
  always_comb begin
    assert (gold_out == gate_out);
    assert (inputs_same);
  end

endmodule
