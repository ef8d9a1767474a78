VERSION 5.8 ;
DESIGN hold_share_over ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 8 ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
- u_and0 AND2x2_ASAP7_75t_L + PLACED ( 11000 0 ) N ;
- u_inv0 INVx1_ASAP7_75t_L + PLACED ( 13000 0 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 15000 0 ) N ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 17000 0 ) N ;
- u_macro0 fakeregfile_64x64 + FIXED ( 0 4000 ) N ;
END COMPONENTS
END DESIGN
