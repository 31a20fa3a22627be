# ============================================================================
# bad_keepout.def : top, too square, with the keep-out misplaced and occupied
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayfield_txu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 70000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 68600 FS DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
- u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 95000 68600 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 3 ;
- quad_valid + NET quad_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
- filter_valid + NET filter_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 99988 20000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 12 ) N ;
END PINS
BLOCKAGES 5 ;
- PLACEMENT RECT ( 1080 54870 ) ( 15080 68870 ) ;
- LAYER M1 RECT ( 84874 54870 ) ( 98874 68870 ) ;
- LAYER M2 RECT ( 84874 54870 ) ( 98874 68870 ) ;
- LAYER M3 RECT ( 84874 54870 ) ( 98874 68870 ) ;
- LAYER M4 RECT ( 84874 54870 ) ( 98874 68870 ) ;
END BLOCKAGES
NETS 3 ;
- quad_valid ( PIN quad_valid ) ( u_inv_0 A ) + USE SIGNAL ;
- filter_valid ( PIN filter_valid ) ( u_inv_0 Y ) + USE SIGNAL ;
- clk ( PIN clk ) + USE CLOCK ;
END NETS
END DESIGN
