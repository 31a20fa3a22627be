// ============================================================================
// scan_cells.v : ASAP7 flop and clock gate models for simulation
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Flip-flops
// ----------------------------------------------------------------------------
// QN changes 10 ps after the edge, so that a flop behind a clock gate or a
// clock buffer still samples the value from before the edge.

`define TXU_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D); \
endmodule

`define TXU_FLOP(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= #0.01 ~D; \
endmodule

`TXU_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`TXU_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`TXU_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`TXU_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`TXU_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`TXU_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`TXU_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`TXU_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`TXU_FLOP(DFFHQNx1_ASAP7_75t_L)
`TXU_FLOP(DFFHQNx2_ASAP7_75t_L)
`TXU_FLOP(DFFHQNx3_ASAP7_75t_L)
`TXU_FLOP(DFFHQNx1_ASAP7_75t_SL)
`TXU_FLOP(DFFHQNx2_ASAP7_75t_SL)
`TXU_FLOP(DFFHQNx3_ASAP7_75t_SL)

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------
// The latch is open while CLK is low. An unknown CLK leaves it closed.

`define TXU_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latch; \
  always @(CLK or ENA or SE) if (CLK === 1'b0) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`TXU_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`TXU_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`TXU_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`TXU_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`TXU_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`TXU_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`TXU_CLOCK_GATE(ICGx3_ASAP7_75t_SL)

`undef TXU_SCAN_FLOP
`undef TXU_FLOP
`undef TXU_CLOCK_GATE
