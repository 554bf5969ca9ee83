VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - u_and0 AND2x2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_and1 AND2x2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 1000 2160 ) FS ;
    - u_inv3 INVx2_ASAP7_75t_SL + PLACED ( 2000 2160 ) FS ;
    - u_or0 OR2x2_ASAP7_75t_SL + PLACED ( 3000 2160 ) FS ;
    - u_tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - u_fill0 FILLER_ASAP7_75t_R + PLACED ( 4000 2160 ) FS ;
    - u_ram fakeregfile_64x64 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
