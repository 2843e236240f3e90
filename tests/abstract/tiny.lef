VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.08 BY 5.04 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.12 0.52 2.92 4.52 ;
      LAYER M8 ;
        RECT  1 3.12 9 3.92 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7.16 0.52 7.96 4.52 ;
      LAYER M8 ;
        RECT  1 1.12 9 1.92 ;
    END
  END VSS
  PIN clk_i
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 2.484 0.084 2.508 ;
    END
  END clk_i
  PIN data_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.012 0 3.036 0.084 ;
    END
  END data_i[0]
  PIN data_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.06 0 3.084 0.084 ;
    END
  END data_i[1]
  PIN ready_o
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.996 2.388 10.08 2.412 ;
    END
  END ready_o
  PIN result_o
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.028 4.956 5.052 5.04 ;
    END
  END result_o
  OBS
    LAYER M1 ;
     RECT  0 0 10.08 5.04 ;
    LAYER M2 ;
     RECT  0 0 10.08 5.04 ;
    LAYER M3 ;
     RECT  0 0 10.08 5.04 ;
    LAYER M4 ;
     RECT  0.084 0 9.996 5.04 ;
     RECT  0 0 0.084 2.484 ;
     RECT  0 2.508 0.084 5.04 ;
     RECT  9.996 0 10.08 2.388 ;
     RECT  9.996 2.412 10.08 5.04 ;
    LAYER M5 ;
     RECT  0 0.084 10.08 4.956 ;
     RECT  0 0 3.012 0.084 ;
     RECT  3.036 0 3.06 0.084 ;
     RECT  3.084 0 10.08 0.084 ;
     RECT  0 4.956 5.028 5.04 ;
     RECT  5.052 4.956 10.08 5.04 ;
    LAYER M6 ;
     RECT  0 0 10.08 5.04 ;
    LAYER M7 ;
     RECT  0 0 10.08 5.04 ;
  END
END tiny

END LIBRARY
