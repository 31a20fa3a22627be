// ============================================================================
// txu_tb_axi.sv : AXI4-Lite master for register access
// ============================================================================

`timescale 1ns/1ps

module txu_tb_axi
  import txu_tb_ref::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  // Response code of an access that an AXI reset dropped
  localparam logic [2:0] DROPPED = 3'b100;

  int  ready_pct = 60;
  int  skew_max  = 3;
  int  timeout   = 5000;

  int     errors        = 0;
  longint cycle         = 0;
  bit     write_busy    = 1'b0;
  bit     read_busy     = 1'b0;
  int     reset_cycles  = 0;

  logic [63:0] random_state = 64'd3;
  logic        held_bvalid = 1'b0;
  logic        held_rvalid = 1'b0;
  logic [1:0]  held_bresp  = '0;
  logic [1:0]  held_rresp  = '0;
  logic [31:0] held_rdata  = '0;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
  end

  function automatic void seed(int value);
    random_state = seed_state(value, 23);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(random_state) % (high - low + 1));
  endfunction

  function automatic int chance(int pct);
    return int'(next_random(random_state) % 100) < pct;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns axi: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Slave-side checks
  // ==========================================================================

  always @(posedge axi_clk) begin
    cycle <= cycle + 1;
    if (!axi_rst_n) begin
      reset_cycles++;
      if (reset_cycles > 4 && (s_axi_awready || s_axi_wready || s_axi_arready ||
                               s_axi_bvalid || s_axi_rvalid))
        fail("a ready or valid output is high during AXI reset");
      held_bvalid = 1'b0;
      held_rvalid = 1'b0;
    end else begin
      reset_cycles = 0;
      if (held_bvalid && (!s_axi_bvalid || s_axi_bresp != held_bresp))
        fail("bvalid or bresp changed before bready");
      if (held_rvalid && (!s_axi_rvalid || s_axi_rresp != held_rresp ||
                          s_axi_rdata != held_rdata))
        fail("rvalid, rdata or rresp changed before rready");
      if (s_axi_bvalid && !write_busy) fail("write response with no write outstanding");
      if (s_axi_rvalid && !read_busy)  fail("read response with no read outstanding");
      if (!$isunknown({s_axi_bvalid, s_axi_rvalid})) begin
        held_bvalid = s_axi_bvalid && !s_axi_bready;
        held_rvalid = s_axi_rvalid && !s_axi_rready;
      end else begin
        fail("bvalid or rvalid unknown");
      end
      held_bresp = s_axi_bresp;
      held_rresp = s_axi_rresp;
      held_rdata = s_axi_rdata;
    end
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // Requests from the testbench top, served by one process each, so that
  // the access tasks are not copied into every caller
  bit          write_request         = 1'b0;
  logic [11:0] request_write_address = '0;
  logic [31:0] request_write_data    = '0;
  logic [3:0]  request_write_strobes = '0;
  logic [2:0]  write_result          = '0;
  longint      write_result_cycle    = 0;
  bit          read_request          = 1'b0;
  logic [11:0] request_read_address  = '0;
  logic [31:0] read_result_data      = '0;
  logic [2:0]  read_result           = '0;
  longint      read_result_cycle     = 0;

  always begin
    wait (write_request);
    write(request_write_address, request_write_data, request_write_strobes, write_result,
          write_result_cycle);
    write_request = 1'b0;
  end

  always begin
    wait (read_request);
    read(request_read_address, read_result_data, read_result, read_result_cycle);
    read_request = 1'b0;
  end

  // The response cycle is the first cycle in which bvalid or rvalid is seen
  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobes, output logic [2:0] response,
                       output longint response_cycle);
    int  address_delay, data_delay, waited;
    bit  address_done, data_done;
    response       = DROPPED;
    response_cycle = 0;
    write_busy    = 1'b1;
    address_delay = pick(0, skew_max);
    data_delay    = pick(0, skew_max);
    if (chance(50)) address_delay = 0;
    else            data_delay    = 0;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;

    while (!(address_done && data_done)) begin
      if (!address_done && address_delay == 0) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr  <= address;
      end
      if (!data_done && data_delay == 0) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata  <= data;
        s_axi_wstrb  <= strobes;
      end
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
        write_busy     <= 1'b0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (address_delay > 0) address_delay--;
      if (data_delay > 0) data_delay--;
      if (++waited > timeout) begin
        fail($sformatf("write of %h not taken in %0d cycles", address, timeout));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
        write_busy     <= 1'b0;
        return;
      end
    end

    waited = 0;
    forever begin
      s_axi_bready <= chance(ready_pct);
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_bready <= 1'b0;
        write_busy    <= 1'b0;
        return;
      end
      if (s_axi_bvalid && response_cycle == 0) response_cycle = cycle;
      if (s_axi_bvalid && s_axi_bready) break;
      if (++waited > timeout) begin
        fail($sformatf("no write response for %h in %0d cycles", address, timeout));
        s_axi_bready <= 1'b0;
        write_busy    <= 1'b0;
        return;
      end
    end
    response = {1'b0, s_axi_bresp};
    s_axi_bready <= 1'b0;
    write_busy    <= 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [2:0] response, output longint response_cycle);
    int waited;
    response       = DROPPED;
    response_cycle = 0;
    data           = '0;
    read_busy = 1'b1;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_arvalid <= 1'b0;
        read_busy      <= 1'b0;
        return;
      end
      if (s_axi_arready) break;
      if (++waited > timeout) begin
        fail($sformatf("read of %h not taken in %0d cycles", address, timeout));
        s_axi_arvalid <= 1'b0;
        read_busy      <= 1'b0;
        return;
      end
    end
    s_axi_arvalid <= 1'b0;

    waited = 0;
    forever begin
      s_axi_rready <= chance(ready_pct);
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_rready <= 1'b0;
        read_busy     <= 1'b0;
        return;
      end
      if (s_axi_rvalid && response_cycle == 0) response_cycle = cycle;
      if (s_axi_rvalid && s_axi_rready) break;
      if (++waited > timeout) begin
        fail($sformatf("no read response for %h in %0d cycles", address, timeout));
        s_axi_rready <= 1'b0;
        read_busy     <= 1'b0;
        return;
      end
    end
    response = {1'b0, s_axi_rresp};
    data     = s_axi_rdata;
    s_axi_rready <= 1'b0;
    read_busy     <= 1'b0;
  endtask

endmodule
