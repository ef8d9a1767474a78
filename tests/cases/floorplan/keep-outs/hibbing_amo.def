VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hibbing_amo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 421200 ) ( 350784 421200 ) ( 350784 252720 ) ( 500688 252720 ) ( 500688 0 ) ;
COMPONENTS 18 ;
    - u_slice0 amo_slice + FIXED ( 100224 257040 ) N ;
    - u_slice1 amo_slice + FIXED ( 100224 10800 ) N ;
    - u_slice2 amo_slice + FIXED ( 100224 133920 ) N ;
    - u_slice3 amo_slice + FIXED ( 227232 257040 ) N ;
    - u_slice4 amo_slice + FIXED ( 227232 10800 ) N ;
    - u_slice5 amo_slice + FIXED ( 227232 133920 ) N ;
    - u_slice6 amo_slice + FIXED ( 354240 133920 ) N ;
    - u_slice7 amo_slice + FIXED ( 354240 10800 ) N ;
    - hub_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - hub_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 10000 60000 ) N ;
    - hub_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 99612 60000 ) N ;
    - hub_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 10000 140000 ) N ;
    - hub_flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 10000 180000 ) N ;
    - hub_flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 10000 220000 ) N ;
    - hub_flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 10000 260000 ) N ;
    - hub_flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 10000 300000 ) N ;
    - hub_flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 10000 340000 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 415000 ) N ;
END COMPONENTS
PINS 56 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -1000 ) ( 800 1000 )
        + PLACED ( 6000 1000 ) N ;
    - fab0_req_valid + NET fab0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 0 60000 ) N ;
    - fab1_req_valid + NET fab1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + PLACED ( 0 190000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + PLACED ( 0 128000 ) N ;
    - mem0_rd_valid + NET mem0_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 102112 200 ) N ;
    - mem0_wr_valid + NET mem0_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 106112 200 ) N ;
    - mem1_rd_valid + NET mem1_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 147112 200 ) N ;
    - mem1_wr_valid + NET mem1_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 151112 200 ) N ;
    - mem2_rd_valid + NET mem2_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 192112 200 ) N ;
    - mem2_wr_valid + NET mem2_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 196112 200 ) N ;
    - mem3_rd_valid + NET mem3_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 237112 200 ) N ;
    - mem3_wr_valid + NET mem3_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 241112 200 ) N ;
    - mem4_rd_valid + NET mem4_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 282112 200 ) N ;
    - mem4_wr_valid + NET mem4_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 286112 200 ) N ;
    - mem5_rd_valid + NET mem5_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 327112 200 ) N ;
    - mem5_wr_valid + NET mem5_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 331112 200 ) N ;
    - mem6_rd_valid + NET mem6_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 372112 200 ) N ;
    - mem6_wr_valid + NET mem6_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 376112 200 ) N ;
    - mem7_rd_valid + NET mem7_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 417112 200 ) N ;
    - mem7_wr_valid + NET mem7_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 421112 200 ) N ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 150112 421000 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 170112 421000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 219112 421000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 220112 421000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 221112 421000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 222112 421000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 223112 421000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 224112 421000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 225112 421000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 226112 421000 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 227112 421000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 228112 421000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 229112 421000 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 230112 421000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 231112 421000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 232112 421000 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 233112 421000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 234112 421000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 235112 421000 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 236112 421000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 237112 421000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 238112 421000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 239112 421000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 240112 421000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 241112 421000 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 242112 421000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 2000 421000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 3000 421000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 4000 421000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 5000 421000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 6000 421000 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 7000 421000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 8000 421000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 9000 421000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 10000 421000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 12000 421000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 500688 270 )
      NEW M9 1600 + SHAPE STRIPE ( 6000 0 ) ( 6000 421200 ) ;
END SPECIALNETS
NETS 59 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_buffer A ) + USE SIGNAL ;
    - scan_buffered ( scan_buffer Y ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - chain_0_0 ( u_slice0 scan_out[0] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - chain_0_1 ( u_slice0 scan_out[1] ) ( u_slice0 scan_in[2] ) + USE SIGNAL ;
    - chain_0_2 ( u_slice0 scan_out[2] ) ( u_slice0 scan_in[3] ) + USE SIGNAL ;
    - chain_0_out ( u_slice0 scan_out[3] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - chain_1_0 ( u_slice1 scan_out[0] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - chain_1_1 ( u_slice1 scan_out[1] ) ( u_slice1 scan_in[2] ) + USE SIGNAL ;
    - chain_1_2 ( u_slice1 scan_out[2] ) ( u_slice1 scan_in[3] ) + USE SIGNAL ;
    - chain_1_out ( u_slice1 scan_out[3] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - chain_2_0 ( u_slice2 scan_out[0] ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - chain_2_1 ( u_slice2 scan_out[1] ) ( u_slice2 scan_in[2] ) + USE SIGNAL ;
    - chain_2_2 ( u_slice2 scan_out[2] ) ( u_slice2 scan_in[3] ) + USE SIGNAL ;
    - chain_2_out ( u_slice2 scan_out[3] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - chain_3_0 ( u_slice3 scan_out[0] ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - chain_3_1 ( u_slice3 scan_out[1] ) ( u_slice3 scan_in[2] ) + USE SIGNAL ;
    - chain_3_2 ( u_slice3 scan_out[2] ) ( u_slice3 scan_in[3] ) + USE SIGNAL ;
    - chain_3_out ( u_slice3 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_slice4 scan_in[0] ) + USE SIGNAL ;
    - chain_4_0 ( u_slice4 scan_out[0] ) ( u_slice4 scan_in[1] ) + USE SIGNAL ;
    - chain_4_1 ( u_slice4 scan_out[1] ) ( u_slice4 scan_in[2] ) + USE SIGNAL ;
    - chain_4_2 ( u_slice4 scan_out[2] ) ( u_slice4 scan_in[3] ) + USE SIGNAL ;
    - chain_4_out ( u_slice4 scan_out[3] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_slice5 scan_in[0] ) + USE SIGNAL ;
    - chain_5_0 ( u_slice5 scan_out[0] ) ( u_slice5 scan_in[1] ) + USE SIGNAL ;
    - chain_5_1 ( u_slice5 scan_out[1] ) ( u_slice5 scan_in[2] ) + USE SIGNAL ;
    - chain_5_2 ( u_slice5 scan_out[2] ) ( u_slice5 scan_in[3] ) + USE SIGNAL ;
    - chain_5_out ( u_slice5 scan_out[3] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_slice6 scan_in[0] ) + USE SIGNAL ;
    - chain_6_0 ( u_slice6 scan_out[0] ) ( u_slice6 scan_in[1] ) + USE SIGNAL ;
    - chain_6_1 ( u_slice6 scan_out[1] ) ( u_slice6 scan_in[2] ) + USE SIGNAL ;
    - chain_6_2 ( u_slice6 scan_out[2] ) ( u_slice6 scan_in[3] ) + USE SIGNAL ;
    - chain_6_out ( u_slice6 scan_out[3] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_slice7 scan_in[0] ) + USE SIGNAL ;
    - chain_7_0 ( u_slice7 scan_out[0] ) ( u_slice7 scan_in[1] ) + USE SIGNAL ;
    - chain_7_1 ( u_slice7 scan_out[1] ) ( u_slice7 scan_in[2] ) + USE SIGNAL ;
    - chain_7_2 ( u_slice7 scan_out[2] ) ( u_slice7 scan_in[3] ) + USE SIGNAL ;
    - chain_7_out ( u_slice7 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( hub_flop_8 SI ) + USE SIGNAL ;
    - chain_8_out ( hub_flop_8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( hub_flop_0 SI ) + USE SIGNAL ;
    - chain_9_out ( hub_flop_0 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( hub_flop_1 SI ) + USE SIGNAL ;
    - chain_10_out ( hub_flop_1 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( hub_flop_2 SI ) + USE SIGNAL ;
    - chain_11_out ( hub_flop_2 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( hub_flop_3 SI ) + USE SIGNAL ;
    - chain_12_out ( hub_flop_3 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( hub_flop_4 SI ) + USE SIGNAL ;
    - chain_13_out ( hub_flop_4 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( hub_flop_5 SI ) + USE SIGNAL ;
    - chain_14_out ( hub_flop_5 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( hub_flop_6 SI ) + USE SIGNAL ;
    - chain_15_out ( hub_flop_6 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( hub_flop_7 SI ) + USE SIGNAL ;
    - chain_16_out ( hub_flop_7 QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
END NETS
END DESIGN
