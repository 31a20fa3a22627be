// ============================================================================
// txu_return_xbar.sv : data banks to lanes, lanes to slots
// ============================================================================

module txu_return_xbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [7:0]    s3_lane_valid,
  input  logic [31:0]   s3_lane_bank,
  input  logic [127:0]  s3_lane_slots,
  input  logic [7:0]    s3_lane_set,
  input  logic [1:0]    s3_set_valid,
  input  logic [7:0]    s3_set_entry,
  input  logic [1023:0] bank_read_data,
  input  logic [255:0]  entry_half,

  output logic [7:0]    write_entry,
  output logic [31:0]   write_slots,
  output logic [1023:0] write_texel
);

  // ==========================================================================
  // Bank to lane, edge 4
  // ==========================================================================

  logic [511:0] lane_word;
  logic [127:0] lane_slots;
  logic [7:0]   lane_set;
  logic [1:0]   set_valid;
  logic [7:0]   set_entry;
  logic [31:0]  set_half;
  logic [31:0]  entry_half_next;

  logic [1:0][15:0][7:0] select_low;
  logic [1:0][15:0][7:0] select_high;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        word_clk;
    logic [63:0] word;
    logic [63:0] word_next;

    txu_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (s3_lane_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_comb begin
      word_next = '0;
      for (int bank = 0; bank < 16; bank++)
        if (s3_lane_bank[4*lane +: 4] == 4'(bank))
          word_next |= bank_read_data[64*bank +: 64];
    end

    always_ff @(posedge word_clk)
      word <= word_next;

    assign lane_word[64*lane +: 64] = word;
  end

  // Half bits of each set's entry, read a cycle early to keep the mux off edge 5
  always_comb begin
    entry_half_next = '0;
    for (int set = 0; set < 2; set++)
      for (int entry = 0; entry < 16; entry++)
        if (s3_set_entry[4*set +: 4] == 4'(entry))
          entry_half_next[16*set +: 16] = entry_half[16*entry +: 16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_slots <= '0;
      lane_set   <= '0;
      set_valid  <= '0;
      set_entry  <= '0;
      set_half   <= '0;
    end else begin
      lane_slots <= s3_lane_slots;
      lane_set   <= s3_lane_set;
      set_valid  <= s3_set_valid;
      set_entry  <= s3_set_entry;
      set_half   <= entry_half_next;
    end
  end

  // ==========================================================================
  // Lane to slot, into the output queue at edge 5
  // ==========================================================================

  assign write_entry = set_entry;

  always_comb begin
    write_slots = '0;
    for (int set = 0; set < 2; set++)
      for (int lane = 0; lane < 8; lane++)
        if (set_valid[set] && lane_set[lane] == set[0])
          write_slots[16*set +: 16] |= lane_slots[16*lane +: 16];
  end

  // Each slot takes one of sixteen halves: eight lanes, low or high
  always_comb begin
    for (int set = 0; set < 2; set++)
      for (int slot = 0; slot < 16; slot++)
        for (int lane = 0; lane < 8; lane++) begin
          select_low[set][slot][lane]  = lane_slots[16*lane + slot] && lane_set[lane] == set[0] &&
                                         !set_half[16*set + slot];
          select_high[set][slot][lane] = lane_slots[16*lane + slot] && lane_set[lane] == set[0] &&
                                         set_half[16*set + slot];
        end
  end

  always_comb begin
    write_texel = '0;
    for (int set = 0; set < 2; set++)
      for (int slot = 0; slot < 16; slot++)
        for (int lane = 0; lane < 8; lane++)
          write_texel[512*set + 32*slot +: 32] |= ({32{select_low[set][slot][lane]}}  & lane_word[64*lane +: 32]) |
                                                  ({32{select_high[set][slot][lane]}} & lane_word[64*lane + 32 +: 32]);
  end

endmodule
