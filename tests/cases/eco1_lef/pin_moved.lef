# Excerpt of the core abstract (three pins and the outline), written for the
# abstract comparison's self-test; pin_moved.lef has clk 216 nm south.
# Bad input of the 1.1 abstract comparison: the released 1.0 core abstract with pin clk moved 216 nm south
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
        RECT  0 55.380 0.192 55.404 ;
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
END ncc_core
END LIBRARY
