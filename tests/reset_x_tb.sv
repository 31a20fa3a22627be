// ============================================================================
// reset_x_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int HOLD_CYCLES  = 16;
  localparam int CHECK_CYCLES = 400;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // Every rising edge of axi_clk falls on a rising edge of clk.
  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;

  initial forever begin
    #0.5 clk = 1'b1;
    #0.5 clk = 1'b0;
  end

  initial forever begin
    #0.5 axi_clk = 1'b1;
    #1.0 axi_clk = 1'b0;
    #0.5;
  end

  // --------------------------------------------------------------------------
  // Design with idle inputs
  // --------------------------------------------------------------------------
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

  bayfield_txu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .quad_valid    (1'b0),
    .quad_ready    (quad_ready),
    .quad_data     (288'd0),
    .filter_valid  (filter_valid),
    .filter_ready  (1'b1),
    .filter_data   (filter_data),
    .filter_last   (filter_last),
    .miss_valid    (miss_valid),
    .miss_ready    (1'b1),
    .miss_data     (miss_data),
    .fill_valid    (1'b0),
    .fill_data     (512'd0),
    .fill_id       (9'd0),
    .fill_credit   (fill_credit),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int faults;
  int seen [string];

  function automatic void unknown(string name, int cycle);
    faults++;
    if (!seen.exists(name)) begin
      seen[name] = cycle;
      $display("reset_x: %s is unknown at cycle %0d after reset (%0t)", name, cycle, $time);
    end
  endfunction

  task automatic sample(int cycle);
    if ($isunknown(quad_ready))    unknown("quad_ready", cycle);
    if ($isunknown(filter_valid))  unknown("filter_valid", cycle);
    if ($isunknown(filter_last))   unknown("filter_last", cycle);
    if ($isunknown(miss_valid))    unknown("miss_valid", cycle);
    if ($isunknown(fill_credit))   unknown("fill_credit", cycle);
    if ($isunknown(s_axi_awready)) unknown("s_axi_awready", cycle);
    if ($isunknown(s_axi_wready))  unknown("s_axi_wready", cycle);
    if ($isunknown(s_axi_bvalid))  unknown("s_axi_bvalid", cycle);
    if ($isunknown(s_axi_arready)) unknown("s_axi_arready", cycle);
    if ($isunknown(s_axi_rvalid))  unknown("s_axi_rvalid", cycle);

    if (filter_valid === 1'b1 && $isunknown(filter_data)) unknown("filter_data", cycle);
    if (miss_valid   === 1'b1 && $isunknown(miss_data))   unknown("miss_data", cycle);
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) unknown("s_axi_bresp", cycle);
    if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}))
      unknown("s_axi_rdata", cycle);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    if (faults != 0)
      $error("reset_x: %0d unknown samples on %0d outputs", faults, seen.num());
    else
      $display("reset_x: every control output known for %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
