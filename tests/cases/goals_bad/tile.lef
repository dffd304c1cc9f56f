VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO predecoder_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN row_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
  END row_valid
  PIN row_parity
    DIRECTION INPUT ;
    USE SIGNAL ;
  END row_parity
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[0]
END predecoder_tile

END LIBRARY
