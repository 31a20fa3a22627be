# ============================================================================
# bad_pin_side.def : top with ports on the wrong edges
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayfield_txu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 48600 FS DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 5 ;
- quad_valid + NET quad_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 49988 ) N ;
- quad_ready + NET quad_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
- filter_valid + NET filter_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 99988 40000 ) N ;
- miss_valid + NET miss_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 49988 ) N ;
- axi_clk + NET axi_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10000 ) N ;
END PINS
BLOCKAGES 8 ;
- PLACEMENT RECT ( 88874 38870 ) ( 98874 48870 ) ;
- LAYER M1 RECT ( 88874 38870 ) ( 98874 48870 ) ;
- LAYER M2 RECT ( 88874 38870 ) ( 98874 48870 ) ;
- LAYER M3 RECT ( 88874 38870 ) ( 98874 48870 ) ;
- LAYER M4 RECT ( 88874 38870 ) ( 98874 48870 ) ;
- LAYER M5 RECT ( 88874 38870 ) ( 98874 48870 ) ;
- LAYER M6 RECT ( 88874 38870 ) ( 98874 48870 ) ;
- LAYER M7 RECT ( 88874 38870 ) ( 98874 48870 ) ;
END BLOCKAGES
NETS 5 ;
- quad_valid ( PIN quad_valid ) ( u_inv_0 A ) + USE SIGNAL ;
- quad_ready ( PIN quad_ready ) ( u_inv_0 Y ) + USE SIGNAL ;
- filter_valid ( PIN filter_valid ) + USE SIGNAL ;
- miss_valid ( PIN miss_valid ) + USE SIGNAL ;
- axi_clk ( PIN axi_clk ) + USE CLOCK ;
END NETS
END DESIGN
