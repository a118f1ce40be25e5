VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_under ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 14 ;
    - u_tag fakeram7_64x28 + FIXED ( 1000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - \u_core/q_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - \u_core/q_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL
      + PLACED ( 2160 1080 ) FS ;
    - u_nand_0 NAND2xp33_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_nand_1 NAND2xp33_ASAP7_75t_L + PLACED ( 3240 1080 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - u_buf_2 BUFx2_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - u_buf_3 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
    - u_buf_4 BUFx2_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
END COMPONENTS
END DESIGN
