# ============================================================================
# bad_scan.def : partition with broken and missing scan chains
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txu_front ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 78650 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
- u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
- u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
- u_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
- u_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 17000 1080 ) N ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 12 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 21000 12 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 12 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 23000 12 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 24000 12 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 25000 12 ) N ;
- quad_valid + NET quad_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 40000 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( u_flop_0 SE ) ( u_flop_1 SE ) ( u_flop_2 SE ) + USE SIGNAL ;
- tie_0 ( u_tie_0 L ) ( u_flop_3 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) + USE SIGNAL ;
- chain_0 ( u_flop_0 QN ) ( u_flop_1 SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_flop_1 QN ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_flop_2 SI ) + USE SIGNAL ;
- quad_valid ( PIN quad_valid ) ( u_flop_0 D ) ( u_flop_1 D ) ( u_flop_2 D ) ( u_flop_3 D ) + USE SIGNAL ;
END NETS
END DESIGN
