# expect: SLVT 40.0% of 10 cells
VERSION 5.8 ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - u_c NAND2x1_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
    - u_d AO21x1_ASAP7_75t_SL + PLACED ( 0 810 ) N ;
    - u_e INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_f INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_g BUFx2_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_h BUFx2_ASAP7_75t_L + PLACED ( 540 810 ) N ;
    - u_i SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_j SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 270 ) N ;
END COMPONENTS
END DESIGN
