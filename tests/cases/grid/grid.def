VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_5_2000_1600_2_3_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 2 3  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 10000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 10000 60000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1600 + SHAPE STRIPE ( 10000 20000 ) ( 90000 20000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 45000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 20000 ) via4_5_2000_1600_2_3_410_410
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 40000 ) ( 90000 40000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 1600 + SHAPE STRIPE ( 10000 60000 ) ( 90000 60000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 30000 55000 ) ( 30000 90000 )
      NEW Metal4 0 + SHAPE STRIPE ( 30000 60000 ) via4_5_2000_1600_2_3_410_410
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 80000 ) ( 90000 80000 ) ;
END SPECIALNETS
END DESIGN
