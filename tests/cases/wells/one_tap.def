VERSION 5.8 ;
DESIGN rimd_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 147960 212490 ) ;
COMPONENTS 1 ;
    - TAPCELL_CASE TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 70200 106110 ) N ;
END COMPONENTS
END DESIGN
