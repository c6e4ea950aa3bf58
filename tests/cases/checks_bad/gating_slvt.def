VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN natore_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 8640 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2700 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 2970 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - gated_flop SDFHx1_ASAP7_75t_SL + PLACED ( 3240 2160 ) FS ;
    - free_flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2430 ) N ;
    - free_flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 3780 2430 ) N ;
    - buffer BUFx2_ASAP7_75t_SL + PLACED ( 2160 2700 ) FS ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6480 8598 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6480 42 ) S ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( gate CLK ) ( free_flop_a CLK ) ( buffer A ) + USE SIGNAL ;
    - clk_buffered ( buffer Y ) ( free_flop_b CLK ) + USE SIGNAL ;
    - clk_gated ( gate GCLK ) ( gated_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( gate SE ) ( gate ENA ) ( gated_flop SE ) ( free_flop_a SE ) ( free_flop_b SE ) + USE SIGNAL ;
    - loop ( gated_flop QN ) ( gated_flop D ) ( gated_flop SI ) ( inverter A ) + USE SIGNAL ;
END NETS
END DESIGN
