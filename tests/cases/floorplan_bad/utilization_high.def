VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN natore_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 26406 42120 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 489 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 FS DO 489 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- u_cache.g_bank\[0\].u_bank_even.u_ram fakeram_256x64 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
