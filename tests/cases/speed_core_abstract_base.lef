# Excerpt of the released core abstract: outline, three signal pins and two straps of each supply
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ncc_core
  FOREIGN ncc_core 0 0 ;
  CLASS BLOCK ;
  SIZE 139.482 BY 111.24 ;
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
        RECT  0 73.26 0.192 73.284 ;
    END
  END ev_in_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.58 0.192 17.604 ;
    END
  END rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  137.841 0 137.961 111.24 ;
        RECT  132.441 0 132.561 111.24 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  137.649 0 137.769 111.24 ;
        RECT  132.249 0 132.369 111.24 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  0 0 139.482 111.24 ;
  END
END ncc_core
END LIBRARY
