// ============================================================================
// txu_banks.sv : sixteen 256 x 64 data banks
// ============================================================================

module txu_banks (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [15:0]   bank_enable,
  input  logic [15:0]   bank_write,
  input  logic [127:0]  bank_address,
  input  logic [1023:0] bank_write_data,
  output logic [1023:0] bank_read_data
);

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    txu_sram_data u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .clock_enable (bank_enable[bank]),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[8*bank +: 8]),
      .write_data   (bank_write_data[64*bank +: 64]),
      .read_data    (bank_read_data[64*bank +: 64])
    );
  end

endmodule
