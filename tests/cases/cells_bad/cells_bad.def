VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1350 ) ;
ROW ROW_0 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 540 ) N ;
    - patch1 BUFx2_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
    - FILLER_0_40 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 540 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - a ( PIN a ) ( _1_ A ) + USE SIGNAL ;
    - n1 ( _1_ Y ) ( hold1 A ) + USE SIGNAL ;
    - n2 ( hold1 Y ) ( patch1 A ) + USE SIGNAL ;
    - y ( PIN y ) ( patch1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
