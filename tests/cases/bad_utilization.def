# ============================================================================
# bad_utilization.def : top crowded past its utilization limit
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayfield_txu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 48600 FS DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_banks_0 fakeram_256x64 + FIXED ( 2000 2000 ) N ;
- u_banks_1 fakeram_256x64 + FIXED ( 19000 2000 ) FN ;
- u_banks_2 fakeram_256x64 + FIXED ( 36000 2000 ) N ;
- u_banks_3 fakeram_256x64 + FIXED ( 53000 2000 ) FN ;
- u_banks_4 fakeram_256x64 + FIXED ( 70000 2000 ) N ;
- u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 88000 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
- PLACEMENT RECT ( 88874 38870 ) ( 98874 48870 ) ;
END BLOCKAGES
END DESIGN
