# Bad input of the abstract comparison: the base excerpt 54 nm wider, with clk 216 nm south and
# rst_n ahead of ev_in_valid
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ncc_core
  FOREIGN ncc_core 0 0 ;
  CLASS BLOCK ;
  SIZE 139.536 BY 111.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.38 0.192 55.404 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.58 0.192 17.604 ;
    END
  END rst_n
  PIN ev_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.26 0.192 73.284 ;
    END
  END ev_in_valid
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
