# The same placement on the released 256x32 shape, which the search must pass
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 50000 ) ;
COMPONENTS 2 ;
    - u_ram fakeram7_256x32 + FIXED ( 1000 1000 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
END COMPONENTS
END DESIGN
