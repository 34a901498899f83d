VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pins_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 200000 ) N ;
    - smp0_valid + NET smp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 250000 150500 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 120000 150000 ) N ;
    - flag_valid + NET flag_valid + DIRECTION OUTPUT + USE SIGNAL
      + ANTENNAPINDIFFAREA 0.5 LAYER Metal2
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100000 299640 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 200000 0 ) ( 400000 150000 ) ;
    - LAYER Metal2 + DESIGNRULEWIDTH 200 RECT ( 200210 0 ) ( 400000 149790 ) ;
    - LAYER Metal3 + DESIGNRULEWIDTH 200 RECT ( 200210 0 ) ( 400000 149790 ) ;
END BLOCKAGES
END DESIGN
