VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN natore_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238896 159840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4344 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4344 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- u_cache.g_bank\[0\].u_bank_even.u_ram fakeram_256x64 + FIXED ( 21060 115680 ) N ;
- u_cache.g_bank\[0\].u_bank_odd.u_ram fakeram_256x64 + FIXED ( 21060 2184 ) FS ;
- u_cache.g_bank\[1\].u_bank_even.u_ram fakeram_256x64 + FIXED ( 55350 115680 ) N ;
- u_cache.g_bank\[1\].u_bank_odd.u_ram fakeram_256x64 + FIXED ( 55350 2184 ) FS ;
- u_cache.g_bank\[2\].u_bank_even.u_ram fakeram_256x64 + FIXED ( 89694 115680 ) N ;
- u_cache.g_bank\[2\].u_bank_odd.u_ram fakeram_256x64 + FIXED ( 89694 2184 ) FS ;
- u_cache.g_bank\[3\].u_bank_even.u_ram fakeram_256x64 + FIXED ( 134460 115680 ) N ;
- u_cache.g_bank\[3\].u_bank_odd.u_ram fakeram_256x64 + FIXED ( 134460 2184 ) N ;
- u_cache.g_bank\[4\].u_bank_even.u_ram fakeram_256x64 + FIXED ( 168750 115680 ) N ;
- u_cache.g_bank\[4\].u_bank_odd.u_ram fakeram_256x64 + FIXED ( 168750 2184 ) FS ;
- u_cache.g_bank\[5\].u_bank_even.u_ram fakeram_256x64 + FIXED ( 203040 115680 ) N ;
- u_cache.g_bank\[5\].u_bank_odd.u_ram fakeram_256x64 + FIXED ( 203040 2184 ) FS ;
- u_lut.u_sram.u_ram fakeram7_256x32 + FIXED ( 106414 115680 ) FN ;
END COMPONENTS
PINS 3 ;
- tx_tvalid + NET tx_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 80000 ) N ;
- rx_tvalid + NET rx_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 80048 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 119448 0 ) N ;
END PINS
NETS 3 ;
- tx_tvalid ( PIN tx_tvalid ) + USE SIGNAL ;
- rx_tvalid ( PIN rx_tvalid ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
