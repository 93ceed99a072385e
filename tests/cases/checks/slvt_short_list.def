# expect: declares 4 components but lists 3
VERSION 5.8 ;
DESIGN slvt_short_list ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_c NAND2x1_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
END COMPONENTS
END DESIGN
