VERSION 5.8 ;
DESIGN oam_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
END DESIGN
