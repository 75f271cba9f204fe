VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pluvialis_rts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244836 123660 ) ;
END DESIGN
