VERSION 5.8 ;
DESIGN kestrel_sf ;
COMPONENTS 4 ;
    - u_bank0 ksf_bank + FIXED ( 0 0 ) N ;
    - u_bank1 ksf_bank + FIXED ( 0 0 ) N ;
    - u_bank2 ksf_bank + FIXED ( 0 0 ) N ;
    - u_bank3 ksf_bank + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
