VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oolong_pie ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 494640 451440 ) ;
END DESIGN
