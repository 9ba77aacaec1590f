VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_bad
  FOREIGN views_bad 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 90 ;
  PIN clk_ramp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 39.93 1 40.07 ;
    END
  END clk_ramp
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  35.93 79 36.07 80 ;
    END
  END clk_ring
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  39.93 79 40.07 80 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  45.93 79 46.07 80 ;
    END
  END ring_in_data[1]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  99 39.93 100 40.07 ;
    END
  END scan_en
  PIN trim0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  19.93 0 20.07 1 ;
    END
  END trim0[0]
  PIN trim0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  25.93 0 26.07 1 ;
    END
  END trim0[1]
  PIN vccd1
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  5 19.2 95 20.8 ;
    END
  END vccd1
  PIN vssd1
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT  5 59.2 95 60.8 ;
    END
  END vssd1
  OBS
    LAYER met1 ;
     RECT  0 0 100 80 ;
    LAYER met2 ;
     RECT  0 0 100 80 ;
    LAYER met3 ;
     RECT  0 0 100 80 ;
    LAYER met4 ;
     RECT  0 0 100 80 ;
    LAYER met5 ;
     RECT  0 0 100 80 ;
  END
END views_bad
END LIBRARY
