// ============================================================================
// front_request.sv : partition drops its request after inval_done
// ============================================================================

module front_request (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic         quad_valid,
  input logic [287:0] quad_data,
  input logic         issue_hold,
  input logic         entry_free,
  input logic         reg_write,
  input logic [11:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic [3:0]   reg_wstrb,
  input logic         inval_done
);

  logic [7:0]   scan_out;
  logic         quad_ready;
  logic         issue_valid;
  logic [1:0]   issue_lookup_valid;
  logic [77:0]  issue_line;
  logic [7:0]   issue_entry;
  logic [7:0]   issue_lane_valid;
  logic [7:0]   issue_lane_lookup;
  logic [23:0]  issue_lane_word;
  logic [127:0] issue_lane_slots;
  logic         alloc_valid;
  logic [3:0]   alloc_entry;
  logic [127:0] alloc_weight;
  logic [15:0]  alloc_half;
  logic [15:0]  alloc_fetch;
  logic         alloc_last;
  logic [31:0]  reg_rdata;
  logic         reg_busy;
  logic         inval_request;

  txu_front front (.*);

  // Guarantee from the third cycle on, from any power-up state
  logic [1:0] age = 2'd0;
  logic       done_1;
  logic       done_2;

  always_ff @(posedge clk) begin
    if (age != 2'd2)
      age <= age + 2'd1;
    done_1 <= inval_done;
    done_2 <= done_1;
  end

  always_comb begin
    if (age == 2'd2 && done_2)
      assert (!inval_request);
  end

endmodule
