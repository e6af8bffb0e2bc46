# =====================================================================
# channels_bad.def : top with 13 um channels between its slices
# =====================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 82200 ) ( 24000 82200 ) ( 24000 27000 ) ( 40000 27000 ) ( 40000 0 ) ;
COMPONENTS 10 ;
    - u_slice0 vsr_slice + FIXED ( 0 0 ) N ;
    - u_slice1 vsr_slice + FIXED ( 0 23800 ) N ;
    - u_slice2 vsr_slice + FIXED ( 0 47600 ) N ;
    - u_slice3 vsr_slice + FIXED ( 0 71400 ) N ;
    - u_mrg.u_rob_low.u_macro fakeregfile_128x64 + FIXED ( 30000 18000 ) N ;
    - u_ds.stage_reg SDFHx1_ASAP7_75t_L + PLACED ( 27000 5400 ) N ;
    - u_regs.count_reg SDFHx1_ASAP7_75t_L + PLACED ( 27000 6480 ) N ;
    - scan_in_4_buffer BUFx2_ASAP7_75t_L + PLACED ( 26000 540 ) N ;
    - u_ds.logic INVx1_ASAP7_75t_L + PLACED ( 25000 8100 ) N ;
    - PHY_TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 23000 30240 ) N ;
END COMPONENTS
PINS 15 ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -192 -16 ) ( 192 16 ) + FIXED ( 192 41100 ) N ;
    - draw_valid + NET draw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 30000 192 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 31000 192 ) N ;
    - prim_valid + NET prim_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 25000 26808 ) N ;
    - prim_ready + NET prim_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -192 -12 ) ( 192 12 ) + FIXED ( 23808 28000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 32000 192 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 35000 192 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 32480 192 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 35480 192 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 32960 192 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 35960 192 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 33440 192 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 36440 192 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 33920 192 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 192 ) + FIXED ( 36920 192 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 82200 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 22000 540 ) ( 40000 540 ) + USE POWER ;
    - VSS + ROUTED M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 40000 5000 ) + USE GROUND ;
END SPECIALNETS
NETS 12 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_slice0 scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice1 scan_in[0] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_slice1 scan_out[0] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice2 scan_in[0] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_slice2 scan_out[0] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice3 scan_in[0] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_slice3 scan_out[0] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_in_4_buffer A ) ;
    - scan_chain_4_head ( scan_in_4_buffer Y ) ( u_ds.stage_reg SI ) ;
    - chain_4_1 ( u_ds.stage_reg QN ) ( u_regs.count_reg SI ) ;
    - scan_out[4] ( u_regs.count_reg QN ) ( PIN scan_out[4] ) ;
END NETS
END DESIGN
