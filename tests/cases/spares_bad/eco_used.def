VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN natore_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 8640 ) ;
COMPONENTS 7 ;
    - spare_lane0a_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 2214 2700 ) N ;
    - spare_lane0a_tielo TIELOx1_ASAP7_75t_R + PLACED ( 2376 2700 ) N ;
    - spare_lane0a_0 INVx2_ASAP7_75t_R + PLACED ( 2538 2700 ) N ;
    - spare_lane0a_1 NAND2x1_ASAP7_75t_R + PLACED ( 2754 2700 ) N ;
    - spare_lane0a_2 NOR2x1_ASAP7_75t_R + PLACED ( 3078 2700 ) N ;
    - logic INVx1_ASAP7_75t_R + PLACED ( 3402 2700 ) N ;
    - logic2 INVx1_ASAP7_75t_R + PLACED ( 3672 2700 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12 4320 ) E ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12948 4320 ) W ;
END PINS
NETS 5 ;
    - spare_lane0a_high ( spare_lane0a_tiehi H ) ( spare_lane0a_2 A ) ( spare_lane0a_2 B ) + USE SIGNAL ;
    - spare_lane0a_low ( spare_lane0a_tielo L ) ( spare_lane0a_0 A ) + USE SIGNAL ;
    - a ( PIN a ) ( logic A ) ( spare_lane0a_1 A ) ( spare_lane0a_1 B ) + USE SIGNAL ;
    - eco_y ( spare_lane0a_1 Y ) ( logic2 A ) + USE SIGNAL ;
    - y ( PIN y ) ( logic Y ) + USE SIGNAL ;
END NETS
END DESIGN
