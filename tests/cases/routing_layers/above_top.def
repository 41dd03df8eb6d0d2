VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN above_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
END VIAS
NETS 3 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - low ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 5000 )
      NEW Metal1 ( 1000 1000 ) Via1_XY ;
    - high ( c Y ) ( d A ) + USE CLOCK
      + ROUTED Metal5 ( 2000 2000 ) ( 9000 * )
      NEW Metal5 ( 9000 2000 ) via5_6_2200_440_1_2_840_840 ;
END NETS
END DESIGN
