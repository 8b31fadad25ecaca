VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncc_cluster ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 4 ;
- htree_root BUFx12_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- clk_node_1_0 BUFx12_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
- spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
- spare_0_inv INVx2_ASAP7_75t_R + PLACED ( 40432 1080 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M7 ( -128 -128 ) ( 128 128 )
    + PLACED ( 4000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 2176 + SHAPE STRIPE ( 0 20000 ) ( 80000 20000 ) ;
END SPECIALNETS
NETS 3 ;
- clk ( PIN clk ) ( htree_root A ) + USE CLOCK
  + ROUTED M7 ( 4000 0 ) ( * 1080 ) VIA67_1x2 ;
- clk_tree_0 ( htree_root Y ) ( clk_node_1_0 A ) + USE CLOCK
  + ROUTED M6 ( 4200 1080 ) ( 20000 * )
  NEW M7 ( 20000 1080 ) ( * 9000 ) ;
- spare_0_tie_net ( spare_0_tie L ) ( spare_0_inv A ) + USE SIGNAL
  + ROUTED M2 ( 40200 1200 ) ( 40600 * ) ;
END NETS
END DESIGN
