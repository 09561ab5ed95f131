VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 2000 ) ;
COMPONENTS 8 ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_core.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1350 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2970 1080 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1080 ) N ;
    - clkbuf_0_clk BUFx4f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3510 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 500 ) N ;
END PINS
NETS 7 ;
    - a ( PIN a ) ( _2_ A ) + USE SIGNAL ;
    - _1_ ( _2_ Y ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( u_core.state_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - net3 ( clkbuf_0_clk Y ) ( u_core.state_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - y ( u_core.state_q\[0\]$_DFF_P_ QN ) ( rebuffer3 A )
      ( PIN y ) + USE SIGNAL
      + ROUTED M2 ( 1400 1215 ) ( 3300 * )
      NEW M1 ( 3300 1215 ) VIA12 ;
END NETS
END DESIGN
