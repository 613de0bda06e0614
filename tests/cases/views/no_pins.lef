VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gaillac_txc
  FOREIGN gaillac_txc 0 0 ;
  CLASS BLOCK ;
  SIZE 200.514 BY 100.257 ;
  OBS
    LAYER M1 ;
     RECT  0 0 200.514 99.98 ;
  END
END gaillac_txc
END LIBRARY
