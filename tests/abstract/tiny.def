VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10080 5040 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 -2000 ) ( 400 2000 )
        + LAYER M8 ( -1520 600 ) ( 6480 1400 )
        + FIXED ( 2520 2520 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -400 -2000 ) ( 400 2000 )
        + LAYER M8 ( -6560 -1400 ) ( 1440 -600 )
        + FIXED ( 7560 2520 ) N ;
    - clk_i + NET clk_i + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2496 ) N ;
    - data_i[0] + NET data_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3024 42 ) N ;
    - data_i[1] + NET data_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3072 42 ) N ;
    - ready_o + NET ready_o + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10038 2400 ) E ;
    - result_o + NET result_o + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5040 4998 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 800 + SHAPE STRIPE ( 2520 520 ) ( 2520 4520 )
      NEW M8 800 + SHAPE STRIPE ( 1000 3520 ) ( 9000 3520 )
      NEW M8 0 + SHAPE STRIPE ( 2520 3520 ) via8_9
      NEW M5 120 + SHAPE STRIPE ( 6000 600 ) ( 6000 4400 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 800 + SHAPE STRIPE ( 7560 520 ) ( 7560 4520 )
      NEW M8 800 + SHAPE STRIPE ( 1000 1520 ) ( 9000 * )
      NEW M8 0 + SHAPE STRIPE ( 7560 1520 ) via8_9 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
