VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 2 ;
    - u_part0 fakeram_256x128 + FIXED ( 1000 1000 ) N ;
    - u_part1 fakeram_256x128 + FIXED ( 37720 1000 ) N ;
END COMPONENTS
PINS 3 ;
    - smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 20012 49750 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 30012 49750 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 40012 49750 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
