VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN predecoder_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M3 ( -9 0 ) ( 9 540 ) + FIXED ( 10800 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 540 ) + FIXED ( 4320 21600 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 540 ) + FIXED ( 6480 0 ) N ;
    - state_in[0] + NET state_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M2 ( 0 -9 ) ( 540 9 ) + FIXED ( 0 10800 ) E ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( plain_flop CLK ) ( scan_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( output_buffer A ) + USE SIGNAL ;
    - state_in[0] ( PIN state_in[0] ) ( plain_flop D ) ( scan_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( output_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
