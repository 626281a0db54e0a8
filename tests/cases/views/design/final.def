VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 5 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 25000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 50000 242 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 99600 25000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 30000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met4 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 70000 25000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 30000 5000 ) ( 30000 45000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 70000 5000 ) ( 70000 45000 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a )
      + ROUTED met3 ( 400 25000 ) ( 20000 * ) ;
    - clk ( PIN clk )
      + ROUTED met2 ( 50000 242 ) ( * 20000 )
      NEW met1 ( 50000 20000 ) ( 60000 * ) ;
    - y ( PIN y )
      + ROUTED met3 ( 80000 25000 ) ( 99600 * ) ;
END NETS
END DESIGN
