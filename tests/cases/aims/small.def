VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
