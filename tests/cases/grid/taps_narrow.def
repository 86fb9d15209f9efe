VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tap_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
VIAS 2 ;
    - tap_via_4x4 + VIARULE tap_array + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 420 420 + ROWCOL 4 4 ;
    - tap_via_2x2 + VIARULE tap_array + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 420 420 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -12000 -5000 ) ( 12000 5000 )
        + FIXED ( 50000 193000 ) N
      + PORT
        + LAYER TopMetal1 ( -12000 -5000 ) ( 12000 5000 )
        + FIXED ( 150000 193000 ) N
      + PORT
        + LAYER TopMetal1 ( -12000 -5000 ) ( 12000 5000 )
        + FIXED ( 250000 193000 ) N
      + PORT
        + LAYER TopMetal1 ( -12000 -12000 ) ( 12000 12000 )
        + FIXED ( 75000 26000 ) N
      + PORT
        + LAYER TopMetal1 ( -12000 -12000 ) ( 12000 12000 )
        + FIXED ( 225000 26000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -12000 -12000 ) ( 12000 12000 )
        + FIXED ( 80000 174000 ) N
      + PORT
        + LAYER TopMetal1 ( -12000 -12000 ) ( 12000 12000 )
        + FIXED ( 180000 174000 ) N
      + PORT
        + LAYER TopMetal1 ( -12000 -12000 ) ( 12000 12000 )
        + FIXED ( 280000 174000 ) N
      + PORT
        + LAYER TopMetal1 ( -12000 -5000 ) ( 12000 5000 )
        + FIXED ( 75000 7000 ) N
      + PORT
        + LAYER TopMetal1 ( -12000 -5000 ) ( 12000 5000 )
        + FIXED ( 225000 7000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 2000 193000 ) ( 298000 193000 )
      NEW TopMetal1 1640 + SHAPE STRIPE ( 250000 40000 ) ( 250000 188000 )
      NEW TopMetal1 1640 + SHAPE STRIPE ( 75000 38000 ) ( 75000 120000 )
      NEW TopMetal1 24000 + SHAPE STRIPE ( 75000 14000 ) ( 75000 38000 )
      NEW TopMetal1 24000 + SHAPE STRIPE ( 225000 14000 ) ( 225000 38000 )
      NEW Metal5 9000 + SHAPE STRIPE ( 2000 26000 ) ( 298000 26000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 75000 26000 ) tap_via_4x4
      NEW TopMetal1 0 + SHAPE STRIPE ( 225000 26000 ) tap_via_2x2 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 2000 7000 ) ( 298000 7000 )
      NEW TopMetal1 24000 + SHAPE STRIPE ( 80000 162000 ) ( 80000 186000 )
      NEW TopMetal1 24000 + SHAPE STRIPE ( 180000 162000 ) ( 180000 186000 )
      NEW TopMetal1 24000 + SHAPE STRIPE ( 280000 162000 ) ( 280000 186000 )
      NEW Metal5 9000 + SHAPE STRIPE ( 2000 174000 ) ( 298000 174000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 80000 174000 ) tap_via_4x4
      NEW TopMetal1 0 + SHAPE STRIPE ( 180000 174000 ) tap_via_4x4
      NEW TopMetal1 0 + SHAPE STRIPE ( 280000 174000 ) tap_via_4x4 ;
END SPECIALNETS
END DESIGN
