VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS
END DESIGN
