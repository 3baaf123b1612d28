VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
VIAS 1 ;
    - via6_7_6000_6000_2_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 2090 2090 2090 2090  + ROWCOL 2 2  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 100000 198000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -2000 -8000 ) ( 2000 8000 )
        + FIXED ( 300000 2000 ) E ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 12000 + SHAPE STRIPE ( 0 190000 ) ( 400000 190000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 50000 20000 ) ( 50000 160000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 50000 157000 ) ( 50000 190000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 160000 ) via6_7_6000_6000_2_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 187000 ) via6_7_6000_6000_2_2_1960_1960 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 12000 + SHAPE STRIPE ( 0 173000 ) ( 400000 173000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 300000 4000 ) ( 300000 167000 ) ;
END SPECIALNETS
END DESIGN
