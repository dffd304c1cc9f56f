VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN predecoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
COMPONENTS 22 ;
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
