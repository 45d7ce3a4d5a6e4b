# ------------------------------------------------------------------------------
# lcu.lef : abstract without alarm_p and with M7 over the band
# ------------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 4000 ;
END UNITS

MACRO lcu
  FOREIGN lcu 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 48 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0 3.16 48 ;
    END
  END VDD
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.9 47.8 14.95 48 ;
    END
  END core_clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.9 47.8 15.95 48 ;
    END
  END rst_n
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.9 47.8 16.95 48 ;
    END
  END test_mode
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 20 0.2 20.05 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 21 0.2 21.05 ;
    END
  END din[1]
  PIN dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  29.8 20 30 20.02 ;
    END
  END dout[0]
  PIN dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  29.8 21 30 21.02 ;
    END
  END dout[1]
  OBS
    LAYER M1 ;
      RECT  0.5 0.5 29.5 47.5 ;
    LAYER M7 ;
      RECT  0.5 0.5 9.9 47.5 ;
      RECT  12 0.5 14 47.5 ;
      RECT  20.1 0.5 29.5 47.5 ;
  END
END lcu

END LIBRARY
