VERSION 5.8 ;
DESIGN kestrel_sf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 415000 155000 ) ;
COMPONENTS 4 ;
    - u_bank0 ksf_bank + FIXED ( 10000 20000 ) N ;
    - u_bank1 ksf_bank + FIXED ( 102000 20000 ) N ;
    - u_bank2 ksf_bank + FIXED ( 206000 20000 ) N ;
    - u_bank3 ksf_bank + FIXED ( 298000 20000 ) N ;
END COMPONENTS
END DESIGN
