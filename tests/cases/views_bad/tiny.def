VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 6 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 5060 245 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 10120 245 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 10120 9755 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 15180 245 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -1600 -1600 ) ( 1600 1600 )
        + FIXED ( 1600 3000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -1600 -1600 ) ( 1600 1600 )
        + FIXED ( 1600 7000 ) N ;
END PINS
END DESIGN
