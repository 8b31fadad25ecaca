VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - VIA12_1 + RECT M1 ( -18 -9 ) ( 18 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -18 -9 ) ( 18 9 ) ;
END VIAS
COMPONENTS 4 ;
    - _100_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _101_ INVx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + PLACED ( 0 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 1080 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( _100_ A ) + USE SIGNAL
      + ROUTED M2 ( 0 5000 ) ( 1100 * ) VIA12_1 ;
    - n1 ( _100_ Y ) ( _101_ A ) + USE SIGNAL
      + ROUTED M2 ( 1300 1200 ) ( 4400 * ) ;
    - n2 ( _101_ Y ) ( spare_0_nand2 A ) + USE SIGNAL
      + ROUTED M2 ( 4500 1200 ) ( 8700 * ) ;
END NETS
END DESIGN
