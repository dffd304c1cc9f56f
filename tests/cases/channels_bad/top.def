VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN predecoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 381024 245160 ) ;

COMPONENTS 24 ;
    - g_band\[0\].u_band.u_ram_a.u_sram fakeram7_64x256 + FIXED ( 34668 126672 ) FN ;
    - g_band\[0\].u_band.u_ram_b.u_sram fakeram7_64x256 + FIXED ( 77818 126672 ) N ;
    - g_band\[0\].u_tile predecoder_tile + FIXED ( 0 183060 ) N ;
    - g_band\[1\].u_band.u_ram_a.u_sram fakeram7_64x256 + FIXED ( 113068 126672 ) FN ;
    - g_band\[1\].u_band.u_ram_b.u_sram fakeram7_64x256 + FIXED ( 156218 126672 ) N ;
    - g_band\[1\].u_tile predecoder_tile + FIXED ( 96336 183060 ) N ;
    - g_band\[2\].u_band.u_ram_a.u_sram fakeram7_64x256 + FIXED ( 191468 126672 ) FN ;
    - g_band\[2\].u_band.u_ram_b.u_sram fakeram7_64x256 + FIXED ( 236118 126672 ) N ;
    - g_band\[2\].u_tile predecoder_tile + FIXED ( 192672 183060 ) N ;
    - g_band\[3\].u_band.u_ram_a.u_sram fakeram7_64x256 + FIXED ( 269868 126672 ) FN ;
    - g_band\[3\].u_band.u_ram_b.u_sram fakeram7_64x256 + FIXED ( 313018 126672 ) N ;
    - g_band\[3\].u_tile predecoder_tile + FIXED ( 289008 183060 ) N ;
    - g_band\[4\].u_band.u_ram_a.u_sram fakeram7_64x256 + FIXED ( 34668 71808 ) FN ;
    - g_band\[4\].u_band.u_ram_b.u_sram fakeram7_64x256 + FIXED ( 77818 71808 ) N ;
    - g_band\[4\].u_tile predecoder_tile + FIXED ( 0 0 ) FS ;
    - g_band\[5\].u_band.u_ram_a.u_sram fakeram7_64x256 + FIXED ( 113068 71808 ) N ;
    - g_band\[5\].u_band.u_ram_b.u_sram fakeram7_64x256 + FIXED ( 156218 71808 ) N ;
    - g_band\[5\].u_tile predecoder_tile + FIXED ( 96336 0 ) FS ;
    - g_band\[6\].u_band.u_ram_a.u_sram fakeram7_64x256 + FIXED ( 191468 71808 ) FN ;
    - g_band\[6\].u_band.u_ram_b.u_sram fakeram7_64x256 + FIXED ( 234618 71808 ) N ;
    - g_band\[6\].u_tile predecoder_tile + FIXED ( 192672 0 ) N ;
    - g_band\[7\].u_band.u_ram_a.u_sram fakeram7_64x256 + FIXED ( 269868 71808 ) FN ;
    - g_band\[7\].u_band.u_ram_b.u_sram fakeram7_64x256 + FIXED ( 313018 71808 ) N ;
    - g_band\[7\].u_tile predecoder_tile + FIXED ( 289008 0 ) FS ;
END COMPONENTS

PINS 5 ;
    - syndrome_data[300] + NET syndrome_data[300] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + FIXED ( 120000 244910 ) N ;
    - event_data[10] + NET event_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + FIXED ( 20016 244910 ) N ;
    - event_data[900] + NET event_data[900] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -250 ) ( 20 250 )
        + FIXED ( 300016 250 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 122580 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 380774 122580 ) N ;
END PINS

END DESIGN
