VERSION 5.8 ;
DESIGN vt_share_over ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 11 ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_and0 AND2x2_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
- u_and1 AND2x2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- u_and2 AND2x2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
- u_inv0 INVx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
- u_inv1 INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
- u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
- u_buf1 BUFx2_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
- u_buf2 BUFx2_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
- u_buf3 BUFx2_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
- u_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
END COMPONENTS
END DESIGN
