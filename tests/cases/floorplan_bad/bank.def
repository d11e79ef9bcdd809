VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ksf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 83322 130140 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1543 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 0 108000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_tag0 fakeram_256x64 + FIXED ( 0 88128 ) N ;
    - u_tag2 fakeram_256x64 + FIXED ( 66602 88128 ) N ;
    - u_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - u_flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 31000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 1000 18 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 19 )
        + PLACED ( 1000 130122 ) N ;
    - rst + NET rst + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SI ) + USE SIGNAL ;
    - flop_a_q ( u_flop_a QN ) ( u_flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
