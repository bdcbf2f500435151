VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42120 43200 ) ;
COMPONENTS 6 ;
    - u_bank fakeram7_256x32 + FIXED ( 1080 1350 ) N ;
    - u_near INVx2_ASAP7_75t_R + PLACED ( 10000 5130 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 5130 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 5400 ) FS ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 5130 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 30000 5130 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 21012 42950 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 250 20012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -250 ) ( 12 250 ) + PLACED ( 22012 42950 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 23012 42950 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) ;
    - chain0 ( u_flop0 QN ) ( u_flop1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop1 QN ) ;
END NETS
END DESIGN
