# ============================================================================
# bad_syntax.def : top cut short inside its component list
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayfield_txu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
- u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 30000
