VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN predecoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 28000 ) ;
COMPONENTS 2 ;
    - g_band\[0\].u_tile predecoder_tile + FIXED ( 0 20000 ) N ;
    - g_band\[1\].u_tile predecoder_tile + FIXED ( 0 0 ) FS ;
END COMPONENTS
END DESIGN
