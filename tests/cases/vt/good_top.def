VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nightjar_oam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 14 ;
    - u_slice0 oam_slice + FIXED ( 10000 20000 ) N ;
    - u_slice1 oam_slice + FIXED ( 110000 20000 ) N ;
    - u_slice2 oam_slice + FIXED ( 210000 20000 ) N ;
    - u_slice3 oam_slice + FIXED ( 310000 20000 ) N ;
    - u_slice4 oam_slice + FIXED ( 410000 20000 ) N ;
    - u_slice5 oam_slice + FIXED ( 510000 20000 ) N ;
    - u_slice6 oam_slice + FIXED ( 610000 20000 ) N ;
    - u_slice7 oam_slice + FIXED ( 710000 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _200_ INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - _201_ BUFx2_ASAP7_75t_L + PLACED ( 2500 1080 ) N ;
    - _202_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - _203_ AND2x2_ASAP7_75t_R + PLACED ( 3500 1080 ) N ;
    - _204_ TIELOx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
