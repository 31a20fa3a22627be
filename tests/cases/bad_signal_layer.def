# ============================================================================
# bad_signal_layer.def : partition with a signal wire and pin on M8
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txu_front ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 78650 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
- u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
END COMPONENTS
PINS 2 ;
- quad_valid + NET quad_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 40000 ) N ;
- issue_valid + NET issue_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( -40 -40 ) ( 40 40 ) + PLACED ( 39960 40000 ) N ;
END PINS
NETS 3 ;
- quad_valid ( PIN quad_valid ) ( u_inv_0 A ) + USE SIGNAL ;
- issue_valid ( PIN issue_valid ) ( u_inv_1 Y ) + USE SIGNAL ;
- link_0 ( u_inv_0 Y ) ( u_inv_1 A ) + USE SIGNAL
  + ROUTED M2 ( 5200 1200 ) ( 6000 * ) VIA23
    NEW M3 ( 6000 1200 ) ( * 3000 ) VIA34
    NEW M4 ( 6000 3000 ) ( 7000 * ) VIA45
    NEW M5 ( 7000 3000 ) ( * 4000 ) VIA56
    NEW M6 ( 7000 4000 ) ( 8000 * ) VIA67
    NEW M7 ( 8000 4000 ) ( * 4200 ) VIA78
    NEW M8 ( 8000 4200 ) ( 20100 * ) ;
END NETS
END DESIGN
