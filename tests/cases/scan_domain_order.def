# fails: scan-chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vtu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 25000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1100 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - core_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - core_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - core_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - core_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - core_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - core_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - core_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - core_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
    - core_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - core_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 15660 1080 ) N ;
    - core_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
    - core_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 18900 1080 ) N ;
    - core_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 20520 1080 ) N ;
    - core_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 22140 1080 ) N ;
    - core_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 23760 1080 ) N ;
    - core_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 25380 1080 ) N ;
    - core_8_0 SDFHx1_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
    - core_8_1 SDFHx1_ASAP7_75t_R + PLACED ( 28620 1080 ) N ;
    - core_9_0 SDFHx1_ASAP7_75t_R + PLACED ( 30240 1080 ) N ;
    - core_9_1 SDFHx1_ASAP7_75t_R + PLACED ( 31860 1080 ) N ;
    - core_10_0 SDFHx1_ASAP7_75t_R + PLACED ( 33480 1080 ) N ;
    - core_10_1 SDFHx1_ASAP7_75t_R + PLACED ( 35100 1080 ) N ;
    - core_11_0 SDFHx1_ASAP7_75t_R + PLACED ( 36720 1080 ) N ;
    - core_11_1 SDFHx1_ASAP7_75t_R + PLACED ( 38340 1080 ) N ;
    - core_12_0 SDFHx1_ASAP7_75t_R + PLACED ( 39960 1080 ) N ;
    - core_12_1 SDFHx1_ASAP7_75t_R + PLACED ( 41580 1080 ) N ;
    - core_13_0 SDFHx1_ASAP7_75t_R + PLACED ( 43200 1080 ) N ;
    - core_13_1 SDFHx1_ASAP7_75t_R + PLACED ( 44820 1080 ) N ;
    - core_14_0 SDFHx1_ASAP7_75t_R + PLACED ( 46440 1080 ) N ;
    - core_14_1 SDFHx1_ASAP7_75t_R + PLACED ( 48060 1080 ) N ;
    - core_15_0 SDFHx1_ASAP7_75t_R + PLACED ( 49680 1080 ) N ;
    - core_15_1 SDFHx1_ASAP7_75t_R + PLACED ( 51300 1080 ) N ;
    - axi_0 SDFHx1_ASAP7_75t_R + PLACED ( 52920 1080 ) N ;
    - axi_1 SDFHx1_ASAP7_75t_R + PLACED ( 54540 1080 ) N ;
    - core_16_0 SDFHx1_ASAP7_75t_R + PLACED ( 56160 1080 ) N ;
    - core_16_1 SDFHx1_ASAP7_75t_R + PLACED ( 57780 1080 ) N ;
END COMPONENTS
PINS 36 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 20000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 20500 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 21000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 21500 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 22000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 22500 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 23000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 23500 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 24000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 24500 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 25000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 25500 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 26000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 26500 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 27000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 27500 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 28000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 28500 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 29000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 29500 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 30000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 30500 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 31000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 31500 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 32000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 32500 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 33000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 33500 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 34000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 34500 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 35000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 35500 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 36000 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 36500 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 37000 0 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 37500 0 ) N ;
END PINS
NETS 55 ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_0_0 SI ) ;
    - q_core_0_0 ( core_0_0 QN ) ( core_0_1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( core_0_1 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( core_1_0 SI ) ;
    - q_core_1_0 ( core_1_0 QN ) ( core_1_1 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( core_1_1 QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( core_2_0 SI ) ;
    - q_core_2_0 ( core_2_0 QN ) ( core_2_1 SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( core_2_1 QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( core_3_0 SI ) ;
    - q_core_3_0 ( core_3_0 QN ) ( core_3_1 SI ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( core_3_1 QN ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( core_4_0 SI ) ;
    - q_core_4_0 ( core_4_0 QN ) ( core_4_1 SI ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( core_4_1 QN ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( core_5_0 SI ) ;
    - q_core_5_0 ( core_5_0 QN ) ( core_5_1 SI ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( core_5_1 QN ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( core_6_0 SI ) ;
    - q_core_6_0 ( core_6_0 QN ) ( core_6_1 SI ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( core_6_1 QN ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( core_7_0 SI ) ;
    - q_core_7_0 ( core_7_0 QN ) ( core_7_1 SI ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( core_7_1 QN ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( core_8_0 SI ) ;
    - q_core_8_0 ( core_8_0 QN ) ( core_8_1 SI ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( core_8_1 QN ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( core_9_0 SI ) ;
    - q_core_9_0 ( core_9_0 QN ) ( core_9_1 SI ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( core_9_1 QN ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( core_10_0 SI ) ;
    - q_core_10_0 ( core_10_0 QN ) ( core_10_1 SI ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( core_10_1 QN ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( core_11_0 SI ) ;
    - q_core_11_0 ( core_11_0 QN ) ( core_11_1 SI ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( core_11_1 QN ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( core_12_0 SI ) ;
    - q_core_12_0 ( core_12_0 QN ) ( core_12_1 SI ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( core_12_1 QN ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( core_13_0 SI ) ;
    - q_core_13_0 ( core_13_0 QN ) ( core_13_1 SI ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( core_13_1 QN ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( core_14_0 SI ) ;
    - q_core_14_0 ( core_14_0 QN ) ( core_14_1 SI ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( core_14_1 QN ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( core_15_0 SI ) ;
    - q_core_15_0 ( core_15_0 QN ) ( core_15_1 SI ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( core_15_1 QN ) ;
    - scan_in[16] ( PIN scan_in[16] ) ( axi_0 SI ) ;
    - q_axi_0 ( axi_0 QN ) ( axi_1 SI ) ;
    - q_axi_1 ( axi_1 QN ) ( core_16_0 SI ) ;
    - q_core_16_0 ( core_16_0 QN ) ( core_16_1 SI ) ;
    - scan_out[16] ( PIN scan_out[16] ) ( core_16_1 QN ) ;
    - clk ( PIN clk ) ( core_0_0 CLK ) ( core_0_1 CLK ) ( core_1_0 CLK ) ( core_1_1 CLK ) ( core_2_0 CLK ) ( core_2_1 CLK ) ( core_3_0 CLK ) ( core_3_1 CLK ) ( core_4_0 CLK ) ( core_4_1 CLK ) ( core_5_0 CLK ) ( core_5_1 CLK ) ( core_6_0 CLK ) ( core_6_1 CLK ) ( core_7_0 CLK ) ( core_7_1 CLK ) ( core_8_0 CLK ) ( core_8_1 CLK ) ( core_9_0 CLK ) ( core_9_1 CLK ) ( core_10_0 CLK ) ( core_10_1 CLK ) ( core_11_0 CLK ) ( core_11_1 CLK ) ( core_12_0 CLK ) ( core_12_1 CLK ) ( core_13_0 CLK ) ( core_13_1 CLK ) ( core_14_0 CLK ) ( core_14_1 CLK ) ( core_15_0 CLK ) ( core_15_1 CLK ) ( core_16_0 CLK ) ( core_16_1 CLK ) ;
    - axi_clk ( PIN axi_clk ) ( axi_0 CLK ) ( axi_1 CLK ) ;
END NETS
END DESIGN
