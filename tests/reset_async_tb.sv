// ============================================================================
// reset_async_tb.sv : resets asserted between clock edges
// ============================================================================

`timescale 1ns / 1ps

module reset_async_tb;

  localparam int HOLD_CYCLES     = 16;
  localparam int AXI_HOLD_CYCLES = 4;

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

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
  // Design
  // --------------------------------------------------------------------------
  logic         quad_ready;
  logic         filter_valid;
  logic [639:0] filter_data;
  logic         filter_last;
  logic         miss_valid;
  logic [47:0]  miss_data;
  logic         fill_credit;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b1;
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

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int faults;

  task automatic expect_low(string name, logic value, string event_name);
    if (value !== 1'b0) begin
      faults++;
      $error("reset_async: %s is %b at %0t, %s", name, value, $realtime, event_name);
    end
  endtask

  task automatic expect_offered(string name, logic value);
    if (value !== 1'b1) begin
      faults++;
      $error("reset_async: %s is %b at %0t, before axi_rst_n falls", name, value, $realtime);
    end
  endtask

  // Every s_axi_*ready and s_axi_*valid output is low from the first edge of
  // axi_clk at which axi_rst_n is low (interface specification, section 4),
  // judged 250 ps after each rising edge of axi_clk at which axi_rst_n is
  // low. The constraints time the path from axi_rst_n to these outputs to
  // their output budget after that edge, and ask no more of it.
  always @(posedge axi_clk) begin
    if (axi_rst_n === 1'b0) begin
      #0.25;
      expect_low("s_axi_awready", s_axi_awready, "after an axi_clk edge with axi_rst_n low");
      expect_low("s_axi_wready",  s_axi_wready,  "after an axi_clk edge with axi_rst_n low");
      expect_low("s_axi_arready", s_axi_arready, "after an axi_clk edge with axi_rst_n low");
      expect_low("s_axi_bvalid",  s_axi_bvalid,  "after an axi_clk edge with axi_rst_n low");
      expect_low("s_axi_rvalid",  s_axi_rvalid,  "after an axi_clk edge with axi_rst_n low");
    end
  end

  // --------------------------------------------------------------------------
  // AXI accesses
  // --------------------------------------------------------------------------
  // Inputs change and readies are sampled at the falling edge of axi_clk, so
  // a channel is taken at the rising edge in between.
  task automatic read_register(logic [11:0] address);
    logic taken;
    @(negedge axi_clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do begin
      taken = s_axi_arready;
      @(negedge axi_clk);
    end while (taken !== 1'b1);
    s_axi_arvalid = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic address_taken;
    logic data_taken;
    @(negedge axi_clk);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken    = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge axi_clk);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken)    s_axi_wvalid  = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset steps
  // --------------------------------------------------------------------------
  // The drop comes 750 ps after a rising edge of axi_clk, away from every
  // edge of either clock, and the check 100 ps later, long before the next
  // rising edge of axi_clk. Only the asynchronous clear of the synchronizer
  // can have moved the outputs by then.
  task automatic mid_axi_cycle;
    @(posedge axi_clk);
    @(negedge clk);
    #0.25;
  endtask

  task automatic release_axi_reset;
    repeat (AXI_HOLD_CYCLES) @(posedge axi_clk);
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    wait (s_axi_arready === 1'b1 && s_axi_awready === 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    $timeformat(-9, 2, " ns", 0);

    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait (quad_ready === 1'b1 && s_axi_arready === 1'b1);
    repeat (4) @(posedge axi_clk);

    // Read response held
    s_axi_rready = 1'b0;
    read_register(STATUS);
    wait (s_axi_rvalid === 1'b1);
    mid_axi_cycle;
    expect_offered("s_axi_rvalid", s_axi_rvalid);
    axi_rst_n = 1'b0;
    #0.1 expect_low("s_axi_rvalid", s_axi_rvalid, "100 ps after axi_rst_n fell");
    release_axi_reset;
    s_axi_rready = 1'b1;

    // Write response held
    s_axi_bready = 1'b0;
    write_register(CTRL, 32'h0000_0003);
    wait (s_axi_bvalid === 1'b1);
    mid_axi_cycle;
    expect_offered("s_axi_bvalid", s_axi_bvalid);
    axi_rst_n = 1'b0;
    #0.1 expect_low("s_axi_bvalid", s_axi_bvalid, "100 ps after axi_rst_n fell");
    release_axi_reset;
    s_axi_bready = 1'b1;

    // AXI reset while the slave is idle and offers its readies
    mid_axi_cycle;
    expect_offered("s_axi_arready", s_axi_arready);
    expect_offered("s_axi_awready", s_axi_awready);
    axi_rst_n = 1'b0;
    release_axi_reset;

    // Core reset while idle
    @(negedge clk);
    #0.25 rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    expect_low("quad_ready", quad_ready, "after the first clk edge with rst_n low");
    expect_low("filter_valid", filter_valid, "after the first clk edge with rst_n low");
    expect_low("miss_valid", miss_valid, "after the first clk edge with rst_n low");
    expect_low("fill_credit", fill_credit, "after the first clk edge with rst_n low");
    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait (quad_ready === 1'b1);

    if (faults != 0)
      $display("reset_async: FAIL");
    else
      $display("reset_async: PASS");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #20us;
    $error("reset_async: sequence not done at %0t", $realtime);
    $display("reset_async: FAIL");
    $finish;
  end

endmodule
