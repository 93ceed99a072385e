# level brubru_lane, 12 chains, expect fail layers/flow: the flow settings route signals up to M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brubru_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 4860 ) ;
ROW ROW_0 asap7sc7p5t 1890 1890 N DO 110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1890 2160 FS DO 110 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1890 2430 N DO 110 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1890 2700 FS DO 110 BY 1 STEP 54 0 ;
REGIONS 2 ;
    - rx_sync ( 4900 2700 ) ( 5500 2970 ) + TYPE FENCE ;
    - tx_sync ( 4900 2160 ) ( 5500 2430 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 17 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1890 1890 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1890 2430 ) N ;
    - u_rx_buf BUFx2_ASAP7_75t_R + PLACED ( 4800 1890 ) N ;
    - u_tx_buf BUFx2_ASAP7_75t_R + PLACED ( 5100 1890 ) N ;
    - u_core_buf BUFx2_ASAP7_75t_R + PLACED ( 5400 1890 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1890 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 3400 1890 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) FS ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 4900 2160 ) FS ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 6400 1890 ) N ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 6400 2160 ) FS ;
    - f6 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2430 ) N ;
    - f7 SDFHx1_ASAP7_75t_R + PLACED ( 3400 2430 ) N ;
    - f8 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2700 ) FS ;
    - f9 SDFHx1_ASAP7_75t_R + PLACED ( 4900 2700 ) FS ;
    - f10 SDFHx1_ASAP7_75t_R + PLACED ( 6400 2430 ) N ;
    - f11 SDFHx1_ASAP7_75t_R + PLACED ( 6400 2700 ) FS ;
END COMPONENTS
PINS 28 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9 4000 ) N ;
    - tx_clk + NET tx_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9 700 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 2430 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 2600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 300 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 450 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 600 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 750 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 900 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 1050 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 1200 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 1350 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 1500 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 1650 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 1800 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 1950 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 2800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 2950 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 3100 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 3250 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 3400 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 3550 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 3700 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 3850 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 4000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 4150 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 4300 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -9 -9 ) ( 9 9 ) + PLACED ( 9711 4450 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1890 1890 ) ( 7830 1890 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1890 2160 ) ( 7830 2160 ) + USE GROUND ;
END SPECIALNETS
NETS 31 ;
    - rx_clk ( PIN rx_clk ) ( u_rx_buf A ) + USE CLOCK ;
    - tx_clk ( PIN tx_clk ) ( u_tx_buf A ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( u_core_buf A ) + USE CLOCK ;
    - rx_clk_leaf ( u_rx_buf Y ) ( f6 CLK ) ( f7 CLK ) ( f8 CLK ) ( f9 CLK ) + USE CLOCK ;
    - tx_clk_leaf ( u_tx_buf Y ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) + USE CLOCK ;
    - core_clk_leaf ( u_core_buf Y ) ( f4 CLK ) ( f5 CLK ) ( f10 CLK ) ( f11 CLK ) + USE CLOCK ;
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
    - rx_sync f9 + REGION rx_sync ;
    - tx_sync f3 + REGION tx_sync ;
END GROUPS
END DESIGN
