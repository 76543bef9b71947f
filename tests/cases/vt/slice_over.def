VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oam_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 18 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 3240 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 4320 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 5400 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 6480 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 7560 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 8640 ) N ;
    - _100_ INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - _101_ BUFx2_ASAP7_75t_SL + PLACED ( 2500 1080 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - _103_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 2000 2160 ) FS ;
    - _104_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2160 ) FS ;
    - _105_ AO21x1_ASAP7_75t_L + PLACED ( 4000 2160 ) FS ;
    - _106_ AND2x2_ASAP7_75t_R + PLACED ( 4500 2160 ) FS ;
    - _107_ INVx2_ASAP7_75t_R + PLACED ( 5000 2160 ) FS ;
    - _108_ XOR2xp5_ASAP7_75t_R + PLACED ( 5500 2160 ) FS ;
    - _109_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) FS ;
END COMPONENTS
END DESIGN
