VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN predecoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
COMPONENTS 23 ;
    - input1 HB1xp67_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 432 270 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 864 270 ) N ;
    - row_syndrome\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - row_syndrome\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 1728 270 ) N ;
    - _1_ AND2x2_ASAP7_75t_R + PLACED ( 1944 270 ) N ;
    - row_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 2376 270 ) N ;
    - hold9 BUFx2_ASAP7_75t_R + PLACED ( 2592 270 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 2808 270 ) N ;
    - hold8 BUFx2_ASAP7_75t_R + PLACED ( 3024 270 ) N ;
    - u_regs.wdata$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - hold10 BUFx2_ASAP7_75t_R + PLACED ( 3456 270 ) N ;
    - hold11 BUFx2_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - u_sram fakeram7_64x256 + FIXED ( 10000 5000 ) N ;
    - u_tile predecoder_tile + FIXED ( 5000 5000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 3672 270 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3888 270 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 4104 270 ) N ;
END COMPONENTS
END DESIGN
