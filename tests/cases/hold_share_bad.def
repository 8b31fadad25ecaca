VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 144990 111240 ) ;
COMPONENTS 9 ;
    - u_fanin.u_entry.u_macro fakeram_256x64 + FIXED ( 33426 68700 ) N ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - ring_flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - _1234_ NAND2xp5_ASAP7_75t_R + PLACED ( 12000 50000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 14000 50000 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 16000 50000 ) N ;
    - delay_cell HB2xp67_ASAP7_75t_L + PLACED ( 18000 50000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
END COMPONENTS
END DESIGN
