// ============================================================================
// txu_axi.sv : AXI4-Lite slave for the register file
// ============================================================================

module txu_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_port,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic [31:0] reg_rdata,
  input  logic        reg_busy
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Core cycles after the strobe before reg_busy is trusted
  localparam logic [2:0] BUSY_DELAY = 3'd4;

  typedef enum logic [2:0] {
    COLLECT,
    WRITE_WAIT,
    READ_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  logic        write_toggle;
  logic        toggle_copy;
  logic        axi_rst_last;
  logic        core_rst_last;
  logic [2:0]  settle_count;
  logic        core_idle;
  logic        core_reset;

  state_t      state;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        write_error;
  logic        read_error;
  logic        read_second;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_addr;
  logic        collecting;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_start;
  logic        read_start;
  logic        write_go;
  logic        read_go;
  logic        read_fail;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  always_ff @(posedge clk) begin
    toggle_copy   <= write_toggle;
    axi_rst_last  <= axi_rst_n;
    core_rst_last <= rst_n;
  end

  // The AXI reset can clear the toggle at the edge of its own release, so
  // the strobe stays masked for one more core cycle after that release
  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_write <= 1'b0;
    else
      reg_write <= write_toggle != toggle_copy && axi_rst_n && axi_rst_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_count <= '0;
    else if (reg_write)
      settle_count <= BUSY_DELAY;
    else if (settle_count != 3'd0)
      settle_count <= settle_count - 3'd1;
  end

  assign core_idle = !reg_write && settle_count == 3'd0 && !reg_busy;

  // The reset port itself refuses accesses from the first edge at which it
  // is low, ahead of the synchronizer. The synchronizer's output holds the
  // refusal until the core leaves reset, and its copy keeps a core reset
  // shorter than one AXI cycle in view.
  assign core_reset = !rst_n_port || !rst_n || !core_rst_last;

  // ==========================================================================
  // Address and data channels
  // ==========================================================================

  assign collecting    = axi_rst_n && state == COLLECT;
  assign s_axi_awready = collecting && !aw_held && (!ar_held || w_held);
  assign s_axi_wready  = collecting && !w_held && (!ar_held || aw_held);
  assign s_axi_arready = collecting && !ar_held && !aw_held && !w_held;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (aw_take)
      write_addr <= s_axi_awaddr;
    if (w_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_take)
      read_addr <= s_axi_araddr;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // A write half held ahead of a read is served first. Both wait for the
  // core to go idle, because a write dropped by an AXI reset can still be
  // committing and its operands must not move.
  assign write_start = collecting && aw_held && w_held;
  assign read_start  = collecting && ar_held && !aw_held && !w_held;
  assign write_go    = write_start && !write_error && !core_reset && core_idle;
  assign read_go     = read_start && !read_error && !core_reset && core_idle;
  assign read_fail   = read_error || core_reset;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state        <= COLLECT;
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      ar_held      <= 1'b0;
      write_error  <= 1'b0;
      read_error   <= 1'b0;
      read_second  <= 1'b0;
      write_toggle <= 1'b0;
      s_axi_bresp  <= OKAY;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= '0;
    end else begin
      if (aw_take)
        aw_held <= 1'b1;
      if (w_take)
        w_held <= 1'b1;
      if (ar_take)
        ar_held <= 1'b1;
      if (core_reset && (aw_take || w_take || aw_held || w_held))
        write_error <= 1'b1;
      if (core_reset && (ar_take || ar_held || state == READ_WAIT))
        read_error <= 1'b1;

      case (state)
        COLLECT: begin
          if (write_start && (write_error || core_reset)) begin
            state       <= WRITE_RESPONSE;
            s_axi_bresp <= SLVERR;
            aw_held     <= 1'b0;
            w_held      <= 1'b0;
            write_error <= 1'b0;
          end else if (write_go) begin
            state        <= WRITE_WAIT;
            write_toggle <= !write_toggle;
            aw_held      <= 1'b0;
            w_held       <= 1'b0;
          end else if (read_start && (read_error || core_reset)) begin
            state       <= READ_RESPONSE;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
            ar_held     <= 1'b0;
            read_error  <= 1'b0;
          end else if (read_go) begin
            state       <= READ_WAIT;
            read_second <= 1'b0;
            ar_held     <= 1'b0;
          end
        end

        WRITE_WAIT: begin
          if (core_reset) begin
            state       <= WRITE_RESPONSE;
            s_axi_bresp <= SLVERR;
          end else if (core_idle) begin
            state       <= WRITE_RESPONSE;
            s_axi_bresp <= OKAY;
          end
        end

        // reg_rdata follows reg_addr two core cycles later, so it is taken
        // at the second AXI edge
        READ_WAIT: begin
          read_second <= 1'b1;
          if (read_second) begin
            state       <= READ_RESPONSE;
            s_axi_rresp <= read_fail ? SLVERR : OKAY;
            s_axi_rdata <= read_fail ? 32'h0 : reg_rdata;
            read_error  <= 1'b0;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready)
            state <= COLLECT;
        end

        READ_RESPONSE: begin
          if (s_axi_rready)
            state <= COLLECT;
        end

        default: state <= COLLECT;
      endcase
    end
  end

  assign s_axi_bvalid = axi_rst_n && state == WRITE_RESPONSE;
  assign s_axi_rvalid = axi_rst_n && state == READ_RESPONSE;

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Cleared only by the core reset, so an AXI reset never moves the
  // address or data under a write that is still being committed
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      reg_addr  <= '0;
      reg_wdata <= '0;
      reg_wstrb <= '0;
    end else if (write_go) begin
      reg_addr  <= write_addr;
      reg_wdata <= write_data;
      reg_wstrb <= write_strobe;
    end else if (read_go) begin
      reg_addr  <= read_addr;
    end
  end

endmodule
