VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO predecoder_tile
  CLASS BLOCK ;
  SIZE 92.016 BY 62.100 ;
  PIN row_syndrome[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.631 0.000 8.649 0.540 ;
    END
  END row_syndrome[0]
  PIN event_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.820 0.000 8.844 0.540 ;
    END
  END event_data[0]
END predecoder_tile
END LIBRARY
