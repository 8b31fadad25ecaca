# A core abstract with one signal pin on the east edge and VDD on M4
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ncc_core
  FOREIGN ncc_core 0 0 ;
  CLASS BLOCK ;
  SIZE 144.99 BY 111.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.596 0.192 55.62 ;
    END
  END clk
  PIN ev_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.028 0.192 74.052 ;
    END
  END ev_in_valid
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  144.798 20.028 144.99 20.052 ;
    END
  END ring_out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT  139.083 0 139.203 111.24 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  136.383 0 136.503 111.24 ;
    END
  END VSS
  OBS
    LAYER M4 ;
      RECT  1 1 140 110 ;
  END
END ncc_core

END LIBRARY
