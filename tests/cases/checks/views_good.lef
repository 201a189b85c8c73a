# views_good.lef      Small abstract with the keep-out open
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO irec
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN irec 0 0 ;
  SIZE 160 BY 128 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  80.012 0 80.036 0.084 ;
    END
  END clk
  PIN reg_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  100.012 0 100.036 0.084 ;
    END
  END reg_clk
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.084 60.504 ;
    END
  END desc_valid
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.916 36.48 160 36.504 ;
    END
  END rec_valid
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.012 0 90.036 0.084 ;
    END
  END reg_req
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  20.0 0 20.544 128 ;
        RECT  60.0 0 60.544 128 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  40.0 0 40.544 128 ;
        RECT  80.0 0 80.544 128 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 160 102.4 ;
     RECT  0 102.4 134.4 128 ;
    LAYER M2 ;
     RECT  0 0 160 102.4 ;
     RECT  0 102.4 134.4 128 ;
    LAYER M3 ;
     RECT  0 0 160 102.4 ;
     RECT  0 102.4 134.4 128 ;
    LAYER M4 ;
     RECT  0 0 160 102.4 ;
     RECT  0 102.4 134.4 128 ;
    LAYER M5 ;
     RECT  0 0 160 128 ;
  END
END irec

END LIBRARY
