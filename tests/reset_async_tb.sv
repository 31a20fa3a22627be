// ============================================================================
// reset_async_tb.sv : resets asserted between clock edges
// ============================================================================

`timescale 1ns / 1ps

module reset_async_tb;

  localparam int HOLD_CYCLES     = 16;
  localparam int AXI_HOLD_CYCLES = 4;
  localparam int MIN_LOW_CYCLES  = 4;
  localparam int RELEASE_EDGES   = 12;

  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] BASE_LO = 12'h100;
  localparam logic [11:0] BASE_HI = 12'h104;
  localparam logic [11:0] SIZE    = 12'h108;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Descriptor 0 of 64 by 64 texels and levels 0 to 6
  localparam logic [31:0] TEXTURE_BASE = 32'h0000_1000;
  localparam logic [31:0] TEXTURE_SIZE = 32'h0000_0666;

  // Quads of 2 by 2 pixels one texel apart, near (0.25, 0.25) and (0.75, 0.75)
  localparam logic [31:0] NEAR_LOW  = 32'h3e80_0000;
  localparam logic [31:0] NEAR_HIGH = 32'h3e88_0000;
  localparam logic [31:0] FAR_LOW   = 32'h3f40_0000;
  localparam logic [31:0] FAR_HIGH  = 32'h3f44_0000;

  function automatic logic [287:0] quad_at(logic [31:0] low, logic [31:0] high);
    return {2'd0, 2'd0, 6'h3f, 6'h00, 8'h00, 4'hf, 4'd0,
            high, high, high, low, low, high, low, low};
  endfunction

  localparam logic [287:0] NEAR_QUAD = quad_at(NEAR_LOW, NEAR_HIGH);
  localparam logic [287:0] FAR_QUAD  = quad_at(FAR_LOW, FAR_HIGH);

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
  logic         quad_valid    = 1'b0;
  logic         quad_ready;
  logic [287:0] quad_data     = '0;
  logic         filter_valid;
  logic         filter_ready  = 1'b1;
  logic [639:0] filter_data;
  logic         filter_last;
  logic         miss_valid;
  logic         miss_ready    = 1'b1;
  logic [47:0]  miss_data;
  logic         fill_valid    = 1'b0;
  logic [511:0] fill_data     = '0;
  logic [8:0]   fill_id       = '0;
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
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .filter_valid  (filter_valid),
    .filter_ready  (filter_ready),
    .filter_data   (filter_data),
    .filter_last   (filter_last),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_data     (miss_data),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_id       (fill_id),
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
  // Late unit resets
  // --------------------------------------------------------------------------
  // With +late_reset every unit's reset pin and the partition's reset
  // register follow a copy of core_rst_n whose fall reaches the registers
  // only at rising edge N of clk with rst_n low (+late_edges=N, 3 by
  // default), the latest that the constraints allow, or never if rst_n
  // rises first. The rise is the synchronizer's own, one edge later for the
  // partition's register. The output gates, the slave's term from the rst_n
  // port, and the top's inval_request_q and inval_done keep the undelayed
  // core_rst_n, because a force on core_rst_n would move them too. A force
  // on a unit's pin stays on that pin only while core_rst_n is a variable
  // in the top. On a net the simulator forces every pin of the net, and the
  // checks of the closed outputs then fail.
  bit   late_mode  = 1'b0;
  int   late_edges = 3;
  int   low_edges  = 0;
  logic fall_held  = 1'b0;
  logic unit_rst_n;
  logic front_rst_n;

  assign unit_rst_n = dut.core_rst_n || fall_held;

  always @(negedge rst_n)
    fall_held = late_mode;

  always @(posedge dut.core_rst_n)
    fall_held = 1'b0;

  // The fall is let through 100 ps ahead of edge N, once rst_n is known to
  // be still low at that edge
  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      low_edges = 0;
    end else begin
      low_edges++;
      if (fall_held && low_edges == late_edges - 1) begin
        #0.9;
        if (rst_n === 1'b0)
          fall_held = 1'b0;
      end
    end
  end

  always @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      front_rst_n <= 1'b0;
    else
      front_rst_n <= 1'b1;
  end

  initial begin
    late_mode = $test$plusargs("late_reset");
    void'($value$plusargs("late_edges=%d", late_edges));
    if (late_mode && late_edges < 2)
      bench_fault($sformatf("+late_edges=%0d, the fall needs an edge ahead of it", late_edges));
    if (late_mode) begin
      $display("reset_async: unit resets fall at clk edge %0d with rst_n low", late_edges);
      force dut.u_front.reset_n       = front_rst_n;
      force dut.u_axi.rst_n           = unit_rst_n;
      force dut.u_tags.rst_n          = unit_rst_n;
      force dut.u_miss.rst_n          = unit_rst_n;
      force dut.u_fill.rst_n          = unit_rst_n;
      force dut.u_bank_xbar.rst_n     = unit_rst_n;
      force dut.u_return_xbar.rst_n   = unit_rst_n;
      force dut.u_outq.rst_n          = unit_rst_n;
    end
  end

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

  task automatic expect_high(string name, logic value, string event_name);
    if (value !== 1'b1) begin
      faults++;
      $error("reset_async: %s is %b at %0t, %s", name, value, $realtime, event_name);
    end
  endtask

  task automatic expect_response(string access, logic [1:0] response, logic [1:0] wanted);
    if (response !== wanted) begin
      faults++;
      $error("reset_async: %s answered %b at %0t, want %b", access, response, $realtime, wanted);
    end
  endtask

  task automatic bench_fault(string message);
    faults++;
    $error("reset_async: bench: %s at %0t", message, $realtime);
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

  // Core outputs closed, and how often each gate held a high source back
  int readies_held  = 0;
  int beats_held    = 0;
  int requests_held = 0;
  int credits_held  = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      #0.25;
      expect_low("quad_ready",   quad_ready,   "after a clk edge with rst_n low");
      expect_low("filter_valid", filter_valid, "after a clk edge with rst_n low");
      expect_low("miss_valid",   miss_valid,   "after a clk edge with rst_n low");
      expect_low("fill_credit",  fill_credit,  "after a clk edge with rst_n low");
      readies_held  += dut.u_front.lod_quad_ready === 1'b1;
      beats_held    += dut.beat_valid === 1'b1;
      requests_held += dut.miss_request === 1'b1;
      credits_held  += dut.credit_return === 1'b1;
    end
  end

  // Each gate must have been tried in the late mode
  task automatic expect_gates_tried;
    if (readies_held == 0 || beats_held == 0 || requests_held == 0 || credits_held == 0)
      bench_fault($sformatf("gates held back %0d readies, %0d beats, %0d requests and %0d credits",
                            readies_held, beats_held, requests_held, credits_held));
  endtask

  // Gate sources at the release
  //
  // The rise of a gate is timed over two cycles, so whatever its source
  // launches at that edge must be low. The source may rise at the next edge.
  always @(posedge dut.core_rst_n) begin
    #0.1;
    expect_low("beat_valid",    dut.beat_valid,    "when core_rst_n rose");
    expect_low("miss_request",  dut.miss_request,  "when core_rst_n rose");
    expect_low("credit_return", dut.credit_return, "when core_rst_n rose");
    @(posedge clk);
    expect_low("beat_valid",    dut.beat_valid,    "at the clk edge after core_rst_n rose");
    expect_low("miss_request",  dut.miss_request,  "at the clk edge after core_rst_n rose");
    expect_low("credit_return", dut.credit_return, "at the clk edge after core_rst_n rose");
  end

  always @(posedge dut.u_front.rst_n) begin
    #0.1;
    expect_low("u_front.lod_quad_ready", dut.u_front.lod_quad_ready, "when u_front's rst_n rose");
    @(posedge clk);
    expect_low("u_front.lod_quad_ready", dut.u_front.lod_quad_ready,
               "at the clk edge after u_front's rst_n rose");
  end

  // Core synchronizer order
  //
  // The constraints take no fall of the synchronizer's output from a clock
  // edge, which holds while that output is never high with its first flop
  // low at an edge.
  always @(posedge clk) begin
    if (dut.u_core_reset.rst_n_sync === 1'b1 && dut.u_core_reset.first_stage !== 1'b1) begin
      faults++;
      $error("reset_async: u_core_reset.rst_n_sync is 1 at %0t with its first flop %b",
             $realtime, dut.u_core_reset.first_stage);
    end
  end

  // AXI refusal ahead of the synchronizer
  always @(negedge dut.core_rst_n)
    expect_high("u_axi.core_reset", dut.u_axi.core_reset, "when core_rst_n fell");

  always @(posedge axi_clk) begin
    if (rst_n === 1'b0)
      expect_high("u_axi.core_reset", dut.u_axi.core_reset, "at an axi_clk edge with rst_n low");
  end

  // The port's rise cannot move the refusal, which the synchronizer's
  // output still holds
  always @(posedge rst_n) begin
    if (dut.core_rst_n !== 1'b0) begin
      faults++;
      $error("reset_async: core_rst_n is %b at %0t, when rst_n rose", dut.core_rst_n, $realtime);
    end
    #0.01;
    expect_high("u_axi.core_reset", dut.u_axi.core_reset, "just after rst_n rose");
  end

  // Quiet core outputs from the release until a quad is taken
  bit quiet = 1'b0;

  always @(posedge rst_n)
    quiet = 1'b1;

  always @(posedge clk) begin
    if (quad_valid && quad_ready === 1'b1)
      quiet = 1'b0;
    if (quiet && rst_n === 1'b1) begin
      #0.25;
      expect_low("filter_valid", filter_valid, "after rst_n rose and before a quad was sent");
      expect_low("miss_valid",   miss_valid,   "after rst_n rose and before a quad was sent");
    end
  end

  // --------------------------------------------------------------------------
  // L1
  // --------------------------------------------------------------------------
  // Serves each request in order under a credit. A core reset drops the
  // credits and every request still outstanding.
  logic [8:0] outstanding [$];
  int         credits      = 0;
  int         misses_taken = 0;
  int         quads_done   = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      outstanding.delete();
      credits = 0;
      fill_valid <= 1'b0;
    end else begin
      if (fill_credit === 1'b1)
        credits++;
      if (miss_valid === 1'b1 && miss_ready) begin
        outstanding.push_back(miss_data[47:39]);
        misses_taken++;
      end
      if (credits != 0 && outstanding.size() != 0) begin
        fill_id    <= outstanding[0];
        fill_data  <= {64{outstanding[0][7:0]}};
        fill_valid <= 1'b1;
        outstanding.delete(0);
        credits--;
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (filter_valid === 1'b1 && filter_ready && filter_last === 1'b1)
      quads_done++;
  end

  // --------------------------------------------------------------------------
  // Quads
  // --------------------------------------------------------------------------
  task automatic send_quad(logic [287:0] quad);
    logic taken;
    @(negedge clk);
    quad_data  = quad;
    quad_valid = 1'b1;
    do begin
      taken = quad_ready;
      @(negedge clk);
    end while (taken !== 1'b1);
    quad_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // AXI accesses
  // --------------------------------------------------------------------------
  // Inputs change and readies are sampled at the falling edge of axi_clk, so
  // a channel is taken at the rising edge in between.
  int          write_responses = 0;
  int          read_responses  = 0;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  always @(posedge axi_clk) begin
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      last_bresp = s_axi_bresp;
      write_responses++;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      last_rresp = s_axi_rresp;
      last_rdata = s_axi_rdata;
      read_responses++;
    end
  end

  task automatic send_read(logic [11:0] address);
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

  task automatic send_write(logic [11:0] address, logic [31:0] data);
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

  task automatic await_write(int answered, string access, logic [1:0] wanted);
    wait (write_responses > answered);
    expect_response(access, last_bresp, wanted);
  endtask

  task automatic await_read(int answered, string access, logic [1:0] wanted);
    wait (read_responses > answered);
    expect_response(access, last_rresp, wanted);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int answered;
    answered = write_responses;
    send_write(address, data);
    await_write(answered, $sformatf("write of %h", address), OKAY);
  endtask

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] wanted);
    int answered;
    answered = read_responses;
    send_read(address);
    await_read(answered, $sformatf("read of %s after rst_n rose", name), OKAY);
    if (last_rdata !== wanted) begin
      faults++;
      $error("reset_async: %s reads %h at %0t after rst_n rose, want %h", name, last_rdata, $realtime, wanted);
    end
  endtask

  task automatic program_descriptor;
    write_register(BASE_LO, TEXTURE_BASE);
    write_register(BASE_HI, 32'd0);
    write_register(SIZE, TEXTURE_SIZE);
  endtask

  // Register file at its reset value, none of it busy
  task automatic expect_registers_reset;
    expect_register("STATUS", STATUS, 32'd0);
    expect_register("CTRL", CTRL, 32'd0);
    expect_register("DESC_BASE_LO 0", BASE_LO, 32'd0);
    expect_register("DESC_SIZE 0", SIZE, 32'd0);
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

  // Drops rst_n OFFSET ns after a falling edge of clk (0 < OFFSET < 1), at a
  // time chosen so that the first rising edge of clk with rst_n low is, or
  // is not, an edge of axi_clk as well
  task automatic drop_core_reset(real offset, bit first_edge_on_axi);
    @(negedge clk);
    while (((axi_clk === 1'b0) ^ (offset > 0.5)) != first_edge_on_axi)
      @(negedge clk);
    #(offset);
    rst_n = 1'b0;
  endtask

  // Edge by edge after the rise of rst_n, quad_ready rises at the fourth
  // edge, a quad offered from the rise is taken at the fifth, and
  // fill_credit pulses twice
  task automatic check_release(bit offer_quad, logic [287:0] quad);
    int credit_pulses;
    int taken_at;
    credit_pulses = 0;
    taken_at      = 0;
    if (offer_quad) begin
      quad_data  = quad;
      quad_valid = 1'b1;
    end
    for (int edge_count = 1; edge_count <= RELEASE_EDGES; edge_count++) begin
      @(posedge clk);
      if (fill_credit === 1'b1)
        credit_pulses++;
      if (quad_valid && quad_ready === 1'b1 && taken_at == 0)
        taken_at = edge_count;
      #0.25;
      if (taken_at != 0)
        quad_valid = 1'b0;
      if (edge_count <= 4 && quad_ready !== (edge_count == 4)) begin
        faults++;
        $error("reset_async: quad_ready is %b after clk edge %0d after rst_n rose, want %b",
               quad_ready, edge_count, edge_count == 4);
      end
    end
    if (credit_pulses != 2) begin
      faults++;
      $error("reset_async: fill_credit pulsed %0d times in %0d cycles after rst_n rose, want 2",
             credit_pulses, RELEASE_EDGES);
    end
    if (offer_quad && taken_at != 5) begin
      faults++;
      $error("reset_async: first quad taken at clk edge %0d after rst_n rose, want 5", taken_at);
    end
    quad_valid = 1'b0;
  endtask

  // The cache is empty after the reset, so a quad on lines filled before
  // it misses again
  task automatic expect_quad_misses(logic [287:0] quad);
    int misses;
    int quads;
    misses = misses_taken;
    quads  = quads_done;
    send_quad(quad);
    wait (quads_done > quads);
    if (misses_taken == misses) begin
      faults++;
      $error("reset_async: first quad after rst_n rose hit lines filled before the reset, at %0t", $realtime);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int answered;
    int quads;
    logic [1:0]  held_rresp;
    logic [31:0] held_rdata;

    $timeformat(-9, 2, " ns", 0);

    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    check_release(1'b0, '0);
    wait (s_axi_arready === 1'b1);
    repeat (4) @(posedge axi_clk);

    // Read response held
    s_axi_rready = 1'b0;
    send_read(STATUS);
    wait (s_axi_rvalid === 1'b1);
    mid_axi_cycle;
    expect_high("s_axi_rvalid", s_axi_rvalid, "before axi_rst_n falls");
    axi_rst_n = 1'b0;
    #0.1 expect_low("s_axi_rvalid", s_axi_rvalid, "100 ps after axi_rst_n fell");
    release_axi_reset;
    s_axi_rready = 1'b1;

    // Write response held
    s_axi_bready = 1'b0;
    send_write(CTRL, 32'h0000_0003);
    wait (s_axi_bvalid === 1'b1);
    mid_axi_cycle;
    expect_high("s_axi_bvalid", s_axi_bvalid, "before axi_rst_n falls");
    axi_rst_n = 1'b0;
    #0.1 expect_low("s_axi_bvalid", s_axi_bvalid, "100 ps after axi_rst_n fell");
    release_axi_reset;
    s_axi_bready = 1'b1;

    // AXI reset while the slave is idle and offers its readies
    mid_axi_cycle;
    expect_high("s_axi_arready", s_axi_arready, "before axi_rst_n falls");
    expect_high("s_axi_awready", s_axi_awready, "before axi_rst_n falls");
    axi_rst_n = 1'b0;
    release_axi_reset;

    // Core reset for the minimum time, with a beat and a miss held at their
    // ports and a write in progress
    program_descriptor;
    write_register(CTRL, 32'h0000_0005);
    filter_ready = 1'b0;
    send_quad(NEAR_QUAD);
    wait (filter_valid === 1'b1);
    @(negedge clk);
    miss_ready = 1'b0;
    send_quad(FAR_QUAD);
    wait (miss_valid === 1'b1);

    answered = write_responses;
    send_write(CTRL, 32'h0000_0009);
    @(posedge axi_clk);
    drop_core_reset(0.25, 1'b1);
    if (write_responses != answered || s_axi_bvalid !== 1'b0)
      bench_fault("the write was answered before rst_n fell");
    fork
      begin
        #(MIN_LOW_CYCLES * 1.0);
        rst_n = 1'b1;
        check_release(1'b0, '0);
      end
      await_write(answered, "write in progress when rst_n fell", SLVERR);
    join
    filter_ready = 1'b1;
    miss_ready   = 1'b1;
    expect_registers_reset;
    program_descriptor;
    expect_quad_misses(NEAR_QUAD);

    // Core reset for the minimum time with a read in progress, due at the
    // second edge with rst_n low, and a quad offered from the rise
    answered = read_responses;
    send_read(STATUS);
    @(posedge axi_clk);
    drop_core_reset(0.7, 1'b0);
    if (read_responses != answered || s_axi_rvalid !== 1'b0)
      bench_fault("the read was answered before rst_n fell");
    fork
      begin
        #(MIN_LOW_CYCLES * 1.0);
        rst_n = 1'b1;
        quads = quads_done;
        check_release(1'b1, NEAR_QUAD);
        wait (quads_done > quads);
      end
      await_read(answered, "read in progress when rst_n fell", SLVERR);
    join
    expect_registers_reset;

    // Core reset with a read response offered, then a write and a read
    // arriving while rst_n is low and a read arriving at the second edge
    // after it rises
    write_register(CTRL, 32'h0000_0003);
    s_axi_rready = 1'b0;
    send_read(CTRL);
    wait (s_axi_rvalid === 1'b1);
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;
    answered = read_responses;
    drop_core_reset(0.9, 1'b1);
    repeat (3) begin
      @(posedge axi_clk);
      expect_high("s_axi_rvalid", s_axi_rvalid, "while an offered response waits with rst_n low");
      if (s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata) begin
        faults++;
        $error("reset_async: offered response moved from %b %h to %b %h at %0t with rst_n low",
               held_rresp, held_rdata, s_axi_rresp, s_axi_rdata, $realtime);
      end
    end
    @(negedge axi_clk);
    s_axi_rready = 1'b1;
    wait (read_responses > answered);
    if (last_rresp !== held_rresp || last_rdata !== held_rdata) begin
      faults++;
      $error("reset_async: offered response taken as %b %h at %0t, offered as %b %h",
             last_rresp, last_rdata, $realtime, held_rresp, held_rdata);
    end

    answered = write_responses;
    send_write(CTRL, 32'h0000_000a);
    await_write(answered, "write arriving while rst_n is low", SLVERR);
    answered = read_responses;
    send_read(CTRL);
    await_read(answered, "read arriving while rst_n is low", SLVERR);

    repeat (HOLD_CYCLES) @(negedge clk);
    while (axi_clk !== 1'b1)
      @(negedge clk);
    #0.25;
    answered = read_responses;
    rst_n    = 1'b1;
    fork
      check_release(1'b0, '0);
      begin
        send_read(CTRL);
        await_read(answered, "read arriving at the second clk edge after rst_n rose", SLVERR);
      end
    join
    expect_registers_reset;

    // Core reset again two edges after the synchronizer releases, while
    // the units return the credits owed from that release
    drop_core_reset(0.4, 1'b0);
    #(MIN_LOW_CYCLES * 1.0);
    rst_n = 1'b1;
    @(posedge dut.core_rst_n);
    #0.25;
    rst_n = 1'b0;
    #(MIN_LOW_CYCLES * 1.0);
    rst_n = 1'b1;
    check_release(1'b0, '0);
    expect_registers_reset;

    if (late_mode)
      expect_gates_tried;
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
