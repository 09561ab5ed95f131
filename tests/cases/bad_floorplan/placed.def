VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sched_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152118 92070 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 140000 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 140000 90720 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_payload fakeram_256x128 + FIXED ( 1080 3780 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 141000 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 18000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -45000 ) ( 60 45000 )
        + FIXED ( 75000 46000 ) N ;
    - req_data[0] + NET req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 152076 40000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -42 -12 ) ( 42 12 )
        + PLACED ( 152076 46000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 152076 30000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 152076 31000 ) N ;
END PINS
NETS 4 ;
    - req_data[0] ( PIN req_data[0] ) ( u_flop_0 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_payload clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
