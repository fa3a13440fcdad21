VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 7560 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20160 * )
      + USE POWER ;
END SPECIALNETS
END DESIGN
