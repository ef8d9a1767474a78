VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - _1_ BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 3000 1080 ) N ;
    - _2_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( _2_ CLK ) + USE CLOCK
      + ROUTED M2 ( 3000 1200 ) ( 5000 * ) ;
    - d ( _1_ Y ) ( _2_ D ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 5000 * ) ;
END NETS
END DESIGN
