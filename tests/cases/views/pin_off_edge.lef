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
  PIN hn_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.84 0 105.864 0.096 ;
    END
  END hn_clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  150.418 31.392 150.514 31.416 ;
    END
  END irq
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.652 1.071 7.452 99.099 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 200.514 99.98 ;
  END
END gaillac_txc
END LIBRARY
