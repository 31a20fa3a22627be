// ============================================================================
// txu_regfile.sv : control, status and texture descriptors
// ============================================================================

module txu_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_wstrb,
  output logic [31:0]  reg_rdata,
  output logic         reg_busy,

  output logic         inval_request,
  input  logic         inval_done,

  output logic         quad_hold,
  input  logic         quads_drained,
  input  logic         unit_busy,

  output logic [3:0]   collapse,
  output logic [815:0] descriptors
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       select_ctrl;
  logic       select_status;
  logic       select_descriptor;
  logic [3:0] select_index;
  logic       select_base_low;
  logic       select_base_high;
  logic       select_size;

  assign select_ctrl = reg_addr == 12'h000;
  assign select_status = reg_addr == 12'h004;
  assign select_descriptor = reg_addr[11:8] == 4'h1 && reg_addr[1:0] == 2'd0;
  assign select_index = reg_addr[7:4];
  assign select_base_low = select_descriptor && reg_addr[3:2] == 2'd0;
  assign select_base_high = select_descriptor && reg_addr[3:2] == 2'd1;
  assign select_size = select_descriptor && reg_addr[3:2] == 2'd2;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  // ==========================================================================
  // Control and shadow base
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      collapse <= 4'd0;
    else if (reg_write && select_ctrl && reg_wstrb[0])
      collapse <= reg_wdata[3:0];
  end

  logic        shadow_clk;
  logic [38:0] shadow_base;
  logic [31:0] shadow_low_next;

  assign shadow_low_next = merge_bytes(shadow_base[31:0], reg_wdata, reg_wstrb);

  txu_clock_gate shadow_gate (
    .clk         (clk),
    .enable      ((reg_write && (select_base_low || select_base_high)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n)
      shadow_base <= '0;
    else if (select_base_low)
      shadow_base[31:0] <= shadow_low_next;
    else if (reg_wstrb[0])
      shadow_base[38:32] <= reg_wdata[6:0];
  end

  // ==========================================================================
  // Descriptor commit
  // ==========================================================================

  // A size write parks the new size and holds quads out. The copy waits
  // until the quads accepted under the old descriptor have read it.
  logic        pending;
  logic [3:0]  pending_index;
  logic [11:0] pending_size;
  logic        commit;
  logic [11:0] current_size;
  logic [11:0] size_next;

  assign current_size = descriptors[51*select_index+39 +: 12];
  assign size_next[7:0] = reg_wstrb[0] ? reg_wdata[7:0] : current_size[7:0];
  assign size_next[11:8] = reg_wstrb[1] ? reg_wdata[11:8] : current_size[11:8];
  assign commit = pending && quads_drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_index <= 4'd0;
      pending_size <= 12'd0;
    end else if (reg_write && select_size) begin
      pending <= 1'b1;
      pending_index <= select_index;
      pending_size <= size_next;
    end else if (commit) begin
      pending <= 1'b0;
    end
  end

  assign reg_busy = pending;

  for (genvar n = 0; n < 16; n++) begin : descriptor
    logic descriptor_clk;

    txu_clock_gate gate (
      .clk         (clk),
      .enable      ((commit && pending_index == 4'(n)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    logic [50:0] value;

    always_ff @(posedge descriptor_clk) begin
      if (!rst_n)
        value <= '0;
      else
        value <= {pending_size, shadow_base};
    end

    assign descriptors[51*n +: 51] = value;
  end

  // ==========================================================================
  // Cache invalidation
  // ==========================================================================

  logic invalidate_write;
  logic invalidating;
  logic drained;
  logic drained_last;
  logic acknowledge;

  assign invalidate_write = reg_write && select_ctrl && reg_wstrb[0] && reg_wdata[4];
  assign drained = invalidating && quads_drained && !unit_busy;
  assign acknowledge = inval_request && inval_done;

  // The scheduler's busy flag is registered, so unit_busy can read 0 for
  // the cycle after a window moves from the merger into an empty scheduler.
  // The request therefore waits for two drained cycles in a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidating  <= 1'b0;
      drained_last  <= 1'b0;
      inval_request <= 1'b0;
    end else begin
      invalidating  <= invalidate_write || (invalidating && !acknowledge);
      drained_last  <= drained;
      if (acknowledge)
        inval_request <= 1'b0;
      else if (drained && drained_last && !inval_done)
        inval_request <= 1'b1;
    end
  end

  assign quad_hold = pending || invalidating;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [50:0] read_descriptor;
  logic [31:0] read_value;

  assign read_descriptor = descriptors[51*select_index +: 51];

  always_comb begin
    read_value = 32'd0;
    if (select_ctrl)
      read_value = {28'b0, collapse};
    else if (select_status)
      read_value = {29'b0, invalidating, pending, unit_busy};
    else if (select_base_low)
      read_value = read_descriptor[31:0];
    else if (select_base_high)
      read_value = {25'b0, read_descriptor[38:32]};
    else if (select_size)
      read_value = {20'b0, read_descriptor[50:39]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= read_value;
  end

endmodule
