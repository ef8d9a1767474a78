VERSION 5.8 ;
DESIGN hold_classes_open ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
- u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 15000 0 ) N ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 17000 0 ) N ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 1 ;
- fab0_req_valid + NET fab0_req_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
- fab0_req_valid ( PIN fab0_req_valid ) ( hold1 A ) + USE SIGNAL ;
- n1 ( hold1 Y ) ( u_flop0 D ) + USE SIGNAL ;
- n2 ( u_flop0 QN ) ( hold2 A ) + USE SIGNAL ;
END NETS
END DESIGN
