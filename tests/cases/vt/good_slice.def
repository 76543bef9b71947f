VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oam_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 6000 1080 ) N ;
    - u_bank0.u_ram fakeram7_256x32 + FIXED ( 20000 20000 ) N ;
    - u_bank1.u_ram fakeram7_256x32 + FIXED ( 30000 20000 ) FN ;
    - _100_ INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - _101_ BUFx2_ASAP7_75t_SL + PLACED ( 2500 1080 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_SL
      + PLACED ( 3000 1080 ) N ;
    - _103_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) FS ;
    - _104_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2160 ) FS ;
    - _105_ AO21x1_ASAP7_75t_L + PLACED ( 4000 2160 ) FS ;
    - _106_ AND2x2_ASAP7_75t_R + PLACED ( 4500 2160 ) FS ;
    - _107_ INVx2_ASAP7_75t_R + PLACED ( 5000 2160 ) FS ;
    - _108_ XOR2xp5_ASAP7_75t_R + PLACED ( 5500 2160 ) FS ;
    - _109_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) FS ;
END COMPONENTS
END DESIGN
