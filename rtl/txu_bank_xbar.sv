// ============================================================================
// txu_bank_xbar.sv : lanes and fill writes to the data banks
// ============================================================================

module txu_bank_xbar (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [7:0]    s2_lane_valid,
  input  logic [31:0]   s2_lane_bank,
  input  logic [63:0]   s2_lane_index,
  input  logic [127:0]  s2_lane_slots,
  input  logic [7:0]    s2_lane_set,
  input  logic [1:0]    s2_set_valid,
  input  logic [7:0]    s2_set_entry,

  input  logic          fill_write,
  input  logic [7:0]    fill_index,
  input  logic          fill_bank_half,
  input  logic [511:0]  fill_line,

  output logic [15:0]   bank_enable,
  output logic [15:0]   bank_write,
  output logic [127:0]  bank_address,
  output logic [1023:0] bank_write_data,

  output logic [7:0]    s3_lane_valid,
  output logic [31:0]   s3_lane_bank,
  output logic [127:0]  s3_lane_slots,
  output logic [7:0]    s3_lane_set,
  output logic [1:0]    s3_set_valid,
  output logic [7:0]    s3_set_entry
);

  // ==========================================================================
  // Bank select, sampled by the macros at edge 3
  // ==========================================================================

  logic [15:0][7:0] lane_select;
  logic [15:0]      fill_select;

  always_comb begin
    for (int bank = 0; bank < 16; bank++)
      for (int lane = 0; lane < 8; lane++)
        lane_select[bank][lane] = s2_lane_valid[lane] && s2_lane_bank[4*lane +: 4] == 4'(bank);
  end

  assign fill_select = !fill_write    ? 16'h0000 :
                       fill_bank_half ? 16'hff00 : 16'h00ff;

  always_comb begin
    bank_address = '0;
    for (int bank = 0; bank < 16; bank++) begin
      for (int lane = 0; lane < 8; lane++)
        if (lane_select[bank][lane])
          bank_address[8*bank +: 8] |= s2_lane_index[8*lane +: 8];
      if (fill_select[bank])
        bank_address[8*bank +: 8] = fill_index;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 16; bank++)
      bank_enable[bank] = fill_select[bank] || |lane_select[bank];
  end

  // Word w of the line goes to bank w of either half
  assign bank_write      = fill_select;
  assign bank_write_data = {fill_line, fill_line};

  // ==========================================================================
  // Lane record, edge 3
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_lane_valid <= '0;
      s3_lane_bank  <= '0;
      s3_lane_slots <= '0;
      s3_lane_set   <= '0;
      s3_set_valid  <= '0;
      s3_set_entry  <= '0;
    end else begin
      s3_lane_valid <= s2_lane_valid;
      s3_lane_bank  <= s2_lane_bank;
      for (int lane = 0; lane < 8; lane++)
        s3_lane_slots[16*lane +: 16] <= s2_lane_valid[lane] ? s2_lane_slots[16*lane +: 16] : 16'h0000;
      s3_lane_set   <= s2_lane_set;
      s3_set_valid  <= s2_set_valid;
      s3_set_entry  <= s2_set_entry;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks judge the state only once the core reset has acted: before
  // that the registers hold whatever they powered up with. The flag feeds
  // nothing but the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(fill_write && |s2_lane_valid));
      for (int bank = 0; bank < 16; bank++)
        assert ((lane_select[bank] & (lane_select[bank] - 8'd1)) == 8'd0);
    end
  end

endmodule
