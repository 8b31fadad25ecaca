VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncc_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 311418 471960 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -233829 ) ( 800 233829 )
        + LAYER M9 ( -8800 -233829 ) ( -7200 233829 )
        + FIXED ( 303296 235980 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -233829 ) ( 800 233829 )
        + LAYER M9 ( -8800 -233829 ) ( -7200 233829 )
        + FIXED ( 299296 235980 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 155696 128 ) N ;
    - mesh_n_in_data[3] + NET mesh_n_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -128 ) ( 12 128 )
        + FIXED ( 154221 471832 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 151888 128 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 151632 128 ) N ;
END PINS
END DESIGN
