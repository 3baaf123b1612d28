VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 5 ;
    - via1_2_200_440_1_1_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  ;
    - via2_3_200_200_1_1_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  ;
    - via3_4_200_200_1_1_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  ;
    - via4_5_200_200_1_1_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  ;
    - via5_6_2000_2000_2_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 370 370 370 370  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 2 ;
    - u_below sg13g2_inv_1 + PLACED ( 20000 26220 ) N ;
    - u_above sg13g2_inv_1 + PLACED ( 20160 30000 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW TopMetal1 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) via5_6_2000_2000_2_2_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 30000 ) ( 100000 30000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 30000 ) via1_2_200_440_1_1_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 30000 ) via2_3_200_200_1_1_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 30000 ) via3_4_200_200_1_1_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 50000 30000 ) via4_5_200_200_1_1_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 50000 30000 ) via5_6_2000_2000_2_2_840_840 ;
END SPECIALNETS
END DESIGN
