# ============================================================================
# bad_macros.def : top with a loose, unpaired data macro and a west-facing tag
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayfield_txu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97470 FS DO 3623 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_banks_0 fakeram_256x64 + PLACED ( 40000 55000 ) N ;
- u_banks_1 fakeram_256x64 + FIXED ( 60000 55000 ) N ;
- u_banks_2 fakeram_256x64 + FIXED ( 40000 3000 ) FN ;
- u_tags_0 fakeram7_128x64 + FIXED ( 20000 30000 ) N ;
END COMPONENTS
END DESIGN
