# ============================================================================
# eco_bad.def : ECO that breaks its size, pins, clock tree and scan chain
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txu_front ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 17 ;
- clkbuf_0_clk BUFx12_ASAP7_75t_L + PLACED ( 20540 5400 ) N ;
- eco_clkbuf BUFx4_ASAP7_75t_L + PLACED ( 30000 5400 ) N ;
- eco_flop SDFHx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
- eco_gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 31000 2160 ) N ;
- eco_gate_1 NAND2x1_ASAP7_75t_L + PLACED ( 32000 2160 ) N ;
- u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
- u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
- u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
- u_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 25000 1080 ) N ;
- u_gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
- u_gate_1 NAND2x1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
- u_gate_2 NAND2x1_ASAP7_75t_L + PLACED ( 15000 2160 ) N ;
- u_gate_3 NAND2x1_ASAP7_75t_L + PLACED ( 25000 2160 ) N ;
- u_gate_4 INVx2_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
- u_gate_5 INVx2_ASAP7_75t_L + PLACED ( 35000 2160 ) N ;
- FILLER_0_0 FILLERxp5_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- FILLER_0_1 FILLERxp5_ASAP7_75t_L + PLACED ( 1134 1080 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 12 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 21000 12 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 12 ) N ;
- scan_out[0] + NET u_flop_3_scan + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 23000 12 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 12000 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 10000 ) N ;
END PINS
NETS 13 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) ( eco_clkbuf A ) + USE CLOCK ;
- eco_clknet ( eco_clkbuf Y ) ( eco_flop CLK ) + USE CLOCK ;
- eco_n_0 ( eco_gate_0 Y ) ( eco_flop D ) + USE SIGNAL ;
- eco_n_1 ( eco_flop QN ) ( eco_gate_1 A ) ( eco_gate_1 B ) + USE SIGNAL ;
- clknet_0_clk ( clkbuf_0_clk Y ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_3 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( u_flop_0 SE ) ( u_flop_1 SE ) ( u_flop_2 SE ) ( u_flop_3 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) + USE SIGNAL ;
- u_flop_0_q ( u_flop_0 QN ) ( u_flop_1 SI ) ( u_gate_1 A ) + USE SIGNAL ;
- u_flop_1_q ( u_flop_1 QN ) ( u_gate_2 A ) + USE SIGNAL ;
- u_flop_2_q ( u_flop_2 QN ) ( u_flop_3 SI ) ( u_gate_3 A ) + USE SIGNAL ;
- u_flop_3_scan ( PIN scan_out[0] ) ( u_flop_3 QN ) ( u_gate_4 A ) + USE SIGNAL ;
- data_in ( PIN data_in ) ( u_gate_0 A ) ( u_gate_0 B ) ( u_gate_1 B ) ( u_gate_2 B ) ( u_gate_3 B ) + USE SIGNAL ;
- n_0 ( u_gate_0 Y ) ( u_flop_0 D ) + USE SIGNAL ;
- n_1 ( u_gate_1 Y ) ( u_flop_1 D ) + USE SIGNAL ;
- n_2 ( u_gate_2 Y ) ( u_flop_2 D ) ( u_flop_3 D ) + USE SIGNAL ;
- n_4 ( u_gate_4 Y ) ( u_gate_5 A ) ;
- data_out ( PIN data_out ) ( u_gate_5 Y ) + USE SIGNAL ;
END NETS
END DESIGN
