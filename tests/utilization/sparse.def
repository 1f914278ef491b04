VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
ROW ROW_0 CoreSite 5760 3780 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5760 7560 N DO 60 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - flop_0 sg13g2_dfrbp_1 + PLACED ( 5760 3780 ) FS ;
END COMPONENTS
END DESIGN
