VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oam_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 2 ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_spare spare_cell_bank + PLACED ( 2500 1080 ) N ;
END COMPONENTS
END DESIGN
