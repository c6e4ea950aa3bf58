VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN natore_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 8640 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 6480 4320 ) FS ;
    - delay_1 BUFx2_ASAP7_75t_R + PLACED ( 2160 3240 ) FS ;
    - delay_2 BUFx2_ASAP7_75t_R + PLACED ( 3240 3240 ) FS ;
    - delay_3 BUFx2_ASAP7_75t_R + PLACED ( 4320 3240 ) FS ;
    - delay_4 BUFx2_ASAP7_75t_R + PLACED ( 5400 3240 ) FS ;
    - delay_5 BUFx2_ASAP7_75t_R + PLACED ( 6480 3240 ) FS ;
    - delay_6 BUFx2_ASAP7_75t_R + PLACED ( 7560 3240 ) FS ;
    - delay_7 BUFx2_ASAP7_75t_R + PLACED ( 8640 3240 ) FS ;
    - delay_8 BUFx2_ASAP7_75t_R + PLACED ( 9720 3240 ) FS ;
    - near_flop SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - far_flop SDFHx1_ASAP7_75t_R + PLACED ( 9720 2160 ) FS ;
END COMPONENTS
PINS 17 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6480 8598 ) N ;
    - rx_tvalid + NET rx_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12918 6480 ) W ;
    - cx_tvalid + NET cx_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12918 5400 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6480 42 ) S ;
    - tx_tvalid + NET tx_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 4320 ) E ;
    - cfg_tvalid + NET cfg_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3240 8598 ) N ;
    - sts_tvalid + NET sts_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9720 8598 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4320 8598 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3240 42 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9720 42 ) S ;
    - rx_tdata[0] + NET rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12918 6000 ) W ;
    - cx_tdata[0] + NET cx_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12918 5000 ) W ;
    - tx_tdata[0] + NET tx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 4000 ) E ;
    - cfg_tlast + NET cfg_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2700 8598 ) N ;
    - cfg_tdata[0] + NET cfg_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2160 8598 ) N ;
    - sts_tlast + NET sts_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10260 8598 ) N ;
    - sts_tdata[0] + NET sts_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10800 8598 ) N ;
END PINS
NETS 27 ;
    - clk ( PIN clk ) ( root A ) + USE SIGNAL ;
    - clk_root ( root Y ) ( near_flop CLK ) ( delay_1 A ) + USE SIGNAL ;
    - clk_delay_1 ( delay_1 Y ) ( delay_2 A ) + USE SIGNAL ;
    - clk_delay_2 ( delay_2 Y ) ( delay_3 A ) + USE SIGNAL ;
    - clk_delay_3 ( delay_3 Y ) ( delay_4 A ) + USE SIGNAL ;
    - clk_delay_4 ( delay_4 Y ) ( delay_5 A ) + USE SIGNAL ;
    - clk_delay_5 ( delay_5 Y ) ( delay_6 A ) + USE SIGNAL ;
    - clk_delay_6 ( delay_6 Y ) ( delay_7 A ) + USE SIGNAL ;
    - clk_delay_7 ( delay_7 Y ) ( delay_8 A ) + USE SIGNAL ;
    - clk_far ( delay_8 Y ) ( far_flop CLK ) + USE SIGNAL ;
    - rx_tvalid ( PIN rx_tvalid ) ( near_flop D ) + USE SIGNAL ;
    - near_q ( near_flop QN ) ( far_flop D ) + USE SIGNAL ;
    - cx_tvalid ( PIN cx_tvalid ) ( far_flop QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( near_flop SE ) ( far_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( near_flop SI ) ( far_flop SI ) + USE SIGNAL ;
    - tx_tvalid ( PIN tx_tvalid ) + USE SIGNAL ;
    - cfg_tvalid ( PIN cfg_tvalid ) + USE SIGNAL ;
    - sts_tvalid ( PIN sts_tvalid ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - rx_tdata[0] ( PIN rx_tdata[0] ) + USE SIGNAL ;
    - cx_tdata[0] ( PIN cx_tdata[0] ) + USE SIGNAL ;
    - tx_tdata[0] ( PIN tx_tdata[0] ) + USE SIGNAL ;
    - cfg_tlast ( PIN cfg_tlast ) + USE SIGNAL ;
    - cfg_tdata[0] ( PIN cfg_tdata[0] ) + USE SIGNAL ;
    - sts_tlast ( PIN sts_tlast ) + USE SIGNAL ;
    - sts_tdata[0] ( PIN sts_tdata[0] ) + USE SIGNAL ;
END NETS
END DESIGN
