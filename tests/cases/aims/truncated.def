VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
