VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN natore_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 8640 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2700 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 2970 N DO 2142 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 60000 2160 ) FS ;
    - gated_flop SDFHx1_ASAP7_75t_R + PLACED ( 61080 2160 ) FS ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 60000 2430 ) N ;
    - spare_westa_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - spare_westa_tielo TIELOx1_ASAP7_75t_R + PLACED ( 2322 2160 ) FS ;
    - spare_westa_0 INVx2_ASAP7_75t_R + PLACED ( 2484 2160 ) FS ;
    - spare_westa_1 NOR2x1_ASAP7_75t_R + PLACED ( 2700 2160 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 8598 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 42 ) S ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( gate CLK ) + USE SIGNAL ;
    - clk_gated ( gate GCLK ) ( gated_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( gate SE ) ( gate ENA ) ( gated_flop SE ) + USE SIGNAL ;
    - loop ( gated_flop QN ) ( gated_flop D ) ( gated_flop SI ) ( inverter A ) + USE SIGNAL ;
    - spare_westa_high ( spare_westa_tiehi H ) ( spare_westa_1 A ) ( spare_westa_1 B ) + USE SIGNAL ;
    - spare_westa_low ( spare_westa_tielo L ) ( spare_westa_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
