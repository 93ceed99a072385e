# level brubru_lane, expect pass: a small lane with 12 one-flop chains, 6 on each lane clock
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brubru_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9504 4752 ) ;
ROW ROW_0 asap7sc7p5t 1836 1836 N DO 108 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1836 2106 FS DO 108 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1836 2376 N DO 108 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1836 2646 FS DO 108 BY 1 STEP 54 0 ;
REGIONS 2 ;
    - rx_sync ( 4428 2646 ) ( 5076 2916 ) + TYPE FENCE ;
    - tx_sync ( 4428 1836 ) ( 5076 2106 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 16 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1836 1836 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1836 2376 ) N ;
    - u_rx_buf BUFx2_ASAP7_75t_R + PLACED ( 2000 2646 ) FS ;
    - u_tx_buf BUFx2_ASAP7_75t_R + PLACED ( 2400 2646 ) FS ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1836 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 3400 1836 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 4800 1836 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 6200 1836 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2106 ) FS ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 3400 2106 ) FS ;
    - f6 SDFHx1_ASAP7_75t_R + PLACED ( 4800 2106 ) FS ;
    - f7 SDFHx1_ASAP7_75t_R + PLACED ( 6200 2106 ) FS ;
    - f8 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2376 ) N ;
    - f9 SDFHx1_ASAP7_75t_R + PLACED ( 3400 2376 ) N ;
    - f10 SDFHx1_ASAP7_75t_R + PLACED ( 4800 2376 ) N ;
    - f11 SDFHx1_ASAP7_75t_R + PLACED ( 6200 2376 ) N ;
END COMPONENTS
PINS 27 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9 4000 ) N ;
    - tx_clk + NET tx_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9 700 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 2376 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 300 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 450 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 600 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 750 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 900 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 1050 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 1200 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 1350 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 1500 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 1650 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 1800 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 1950 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 2800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 2950 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 3100 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 3250 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 3400 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 3550 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 3700 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 3850 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 4000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 4150 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 4300 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9495 4450 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1836 1836 ) ( 7668 1836 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1836 2106 ) ( 7668 2106 ) + USE GROUND ;
END SPECIALNETS
NETS 28 ;
    - rx_clk ( PIN rx_clk ) ( u_rx_buf A ) + USE CLOCK ;
    - tx_clk ( PIN tx_clk ) ( u_tx_buf A ) + USE CLOCK ;
    - rx_clk_leaf ( u_rx_buf Y ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) + USE CLOCK ;
    - tx_clk_leaf ( u_tx_buf Y ) ( f6 CLK ) ( f7 CLK ) ( f8 CLK ) ( f9 CLK ) ( f10 CLK ) ( f11 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ( f5 SE ) ( f6 SE ) ( f7 SE ) ( f8 SE ) ( f9 SE ) ( f10 SE ) ( f11 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3 SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( f4 SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( f5 SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( f6 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( f7 SI ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( f8 SI ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( f9 SI ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( f10 SI ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( f11 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f0 QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f1 QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( f2 QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( f3 QN ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( f4 QN ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( f5 QN ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( f6 QN ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( f7 QN ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( f8 QN ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( f9 QN ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( f10 QN ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( f11 QN ) + USE SIGNAL ;
END NETS
GROUPS 2 ;
    - rx_sync f8 + REGION rx_sync ;
    - tx_sync f0 + REGION tx_sync ;
END GROUPS
END DESIGN
