VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN predecoder_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2160 ) ;
COMPONENTS 9 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - row_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - row_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - slots.gate ICGx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - slots.q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - _101_ AND2x2_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + PLACED ( 8100 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - row_valid + NET row_valid + DIRECTION INPUT + USE SIGNAL ;
    - event_valid + NET event_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( row_q\[0\]$_DFF_P_ CLK ) ( row_q\[1\]$_DFF_P_ CLK )
      ( slots.gate CLK ) + USE CLOCK
      + ROUTED M2 ( 500 200 ) ( * 1400 )
      NEW M3 ( 500 1400 ) ( 3500 * ) ;
    - slots.gated_clk ( slots.gate GCLK ) ( slots.q_reg CLK ) + USE CLOCK ;
    - row_valid ( PIN row_valid ) ( hold1 A ) + USE SIGNAL ;
    - _001_ ( hold1 Y ) ( row_q\[0\]$_DFF_P_ D ) ( _101_ A ) + USE SIGNAL ;
    - _002_ ( row_q\[0\]$_DFF_P_ QN ) ( row_q\[1\]$_DFF_P_ D ) ( _101_ B ) + USE SIGNAL ;
    - event_valid ( _101_ Y ) ( slots.gate ENA ) ( PIN event_valid ) + USE SIGNAL ;
END NETS
END DESIGN
