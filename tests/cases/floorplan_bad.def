VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 144990 111240 ) ;
ROW ROW_0 asap7sc7p5t 0 540 FS DO 2685 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 0 110430 N DO 2685 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_fanin.u_entry.u_macro fakeram_256x64 + FIXED ( 48438 68700 ) FS ;
    - u_fanout.u_entry.u_macro fakeram_256x64 + FIXED ( 48438 30000 ) N ;
    - g_engine\[0\].u_engine.u_bank.u_macro fakeram_256x64 + FIXED ( 65178 540 ) N ;
    - inside_halo INVx1_ASAP7_75t_R + PLACED ( 64900 20000 ) N ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - ring_flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - g_engine\[1\].u_engine.u_state.u_macro fakeregfile_64x64 + FIXED ( 100000 540 ) N ;
    - g_engine\[1\].u_engine.u_bank.u_macro fakeram_256x64 + FIXED ( 108380 540 ) FN ;
    - chain_flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 45000 ) N ;
    - split_inverter CKINVDCx20_ASAP7_75t_R + PLACED ( 12000 45000 ) N ;
    - joined_inverter INVx2_ASAP7_75t_R + PLACED ( 15000 45000 ) N ;
    - crossing_flop SDFHx1_ASAP7_75t_R + PLACED ( 17000 45000 ) N ;
    - ring_word DFFHQNx1_ASAP7_75t_R + PLACED ( 17000 46000 ) N ;
    - crossing_gate NAND2xp5_ASAP7_75t_R + PLACED ( 19000 45000 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 20024 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 26024 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 10024 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 10424 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 10824 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 11224 ) N ;
    - ev_out_valid + NET ev_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 144894 60024 ) N ;
    - mir_tx_data[0] + NET mir_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 57024 ) N ;
    - mir_rx_data[0] + NET mir_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 57408 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -60 0 ) ( 60 111240 ) + FIXED ( 1200 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M5 ( -60 0 ) ( 60 111240 ) + FIXED ( 1392 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 1200 0 ) ( 1200 111240 )
      NEW M6 288 + SHAPE STRIPE ( 0 3000 ) ( 144990 3000 ) ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( core_flop CLK ) ( chain_flop CLK ) ( crossing_flop CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_flop CLK ) ( ring_word CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) + USE SIGNAL ;
    - chain_0_1 ( core_flop QN ) ( ring_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( ring_flop QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_flop SI ) + USE SIGNAL ;
    - chain_1_1 ( chain_flop QN ) ( split_inverter A ) + USE SIGNAL ;
    - chain_1_2 ( split_inverter Y ) ( joined_inverter A ) + USE SIGNAL ;
    - chain_1_3 ( joined_inverter Y ) ( crossing_flop SI ) + USE SIGNAL ;
    - held_word ( ring_word QN ) ( crossing_gate A ) + USE SIGNAL ;
    - crossing_data ( crossing_gate Y ) ( crossing_flop D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( crossing_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
