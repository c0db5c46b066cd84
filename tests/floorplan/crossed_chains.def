VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tarn_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 29160 9720 ) ;
ROW ROW_0 site 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 site 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 site 1080 1620 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 site 1080 1890 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_4 site 1080 2160 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_5 site 1080 2430 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_6 site 1080 2700 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_7 site 1080 2970 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_8 site 1080 3240 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_9 site 1080 3510 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_10 site 1080 3780 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_11 site 1080 4050 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_12 site 1080 4320 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_13 site 1080 4590 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_14 site 1080 4860 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_15 site 1080 5130 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_16 site 1080 5400 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_17 site 1080 5670 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_18 site 1080 5940 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_19 site 1080 6210 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_20 site 1080 6480 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_21 site 1080 6750 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_22 site 1080 7020 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_23 site 1080 7290 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_24 site 1080 7560 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_25 site 1080 7830 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_26 site 1080 8100 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_27 site 1080 8370 FS DO 500 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 270 STEP 36 LAYER M1 ;
TRACKS Y 12 DO 270 STEP 36 LAYER M2 ;
TRACKS Y 12 DO 270 STEP 36 LAYER M3 ;
TRACKS Y 12 DO 202 STEP 48 LAYER M4 ;
TRACKS Y 12 DO 202 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 151 STEP 64 LAYER M6 ;
TRACKS Y 12 DO 151 STEP 64 LAYER M7 ;
COMPONENTS 27 ;
    - chain0_0 SDFHx1 + PLACED ( 1080 1080 ) N ;
    - chain0_1 SDFHx1 + PLACED ( 2430 1080 ) N ;
    - in0 BUFx2 + PLACED ( 3780 1080 ) N ;
    - out0 BUFx2 + PLACED ( 5130 1080 ) N ;
    - chain1_0 SDFHx1 + PLACED ( 6480 1080 ) N ;
    - chain1_1 SDFHx1 + PLACED ( 7830 1080 ) N ;
    - in1 BUFx2 + PLACED ( 9180 1080 ) N ;
    - out1 BUFx2 + PLACED ( 10530 1080 ) N ;
    - chain2_0 SDFHx1 + PLACED ( 11880 1080 ) N ;
    - chain2_1 SDFHx1 + PLACED ( 13230 1080 ) N ;
    - in2 BUFx2 + PLACED ( 14580 1080 ) N ;
    - out2 BUFx2 + PLACED ( 15930 1080 ) N ;
    - chain3_0 SDFHx1 + PLACED ( 17280 1080 ) N ;
    - chain3_1 SDFHx1 + PLACED ( 18630 1080 ) N ;
    - in3 BUFx2 + PLACED ( 19980 1080 ) N ;
    - out3 BUFx2 + PLACED ( 21330 1080 ) N ;
    - chain4_0 SDFHx1 + PLACED ( 22680 1080 ) N ;
    - chain4_1 SDFLx1 + PLACED ( 24030 1080 ) N ;
    - in4 BUFx2 + PLACED ( 25380 1080 ) N ;
    - out4 BUFx2 + PLACED ( 26730 1080 ) N ;
    - chain5_0 SDFHx1 + PLACED ( 1080 1350 ) N ;
    - chain5_1 SDFHx1 + PLACED ( 2430 1350 ) N ;
    - in5 BUFx2 + PLACED ( 3780 1350 ) N ;
    - out5 BUFx2 + PLACED ( 5130 1350 ) N ;
    - loose SDFHx1 + PLACED ( 6480 1350 ) N ;
    - stray BUFx2 + PLACED ( 200 200 ) N ;
    - tap0 TAPCELL + FIXED ( 9180 1350 ) N ;
END COMPONENTS
PINS 14 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2096 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3096 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2192 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3192 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2288 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3288 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2384 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3384 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 29118 2480 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3480 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8500 ) N ;
END PINS
NETS 30 ;
    - scan_in[0] ( PIN scan_in[0] ) ( in0 A ) + USE SIGNAL ;
    - si0 ( in0 Y ) ( chain0_0 SI ) + USE SIGNAL ;
    - q0_0 ( chain0_0 QN ) ( chain0_1 SI ) + USE SIGNAL ;
    - q0_1 ( chain0_1 QN ) ( out0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( in1 A ) + USE SIGNAL ;
    - si1 ( in1 Y ) ( chain1_0 SI ) + USE SIGNAL ;
    - q1_0 ( chain1_0 QN ) ( chain1_1 SI ) + USE SIGNAL ;
    - q1_1 ( chain1_1 QN ) ( out1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( out1 Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( in2 A ) + USE SIGNAL ;
    - si2 ( in2 Y ) ( chain2_0 SI ) + USE SIGNAL ;
    - q2_0 ( chain2_0 QN ) ( chain2_1 SI ) + USE SIGNAL ;
    - q2_1 ( chain2_1 QN ) ( out3 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( out2 Y ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( in3 A ) + USE SIGNAL ;
    - si3 ( in3 Y ) ( chain3_0 SI ) + USE SIGNAL ;
    - q3_0 ( chain3_0 QN ) ( chain3_1 SI ) + USE SIGNAL ;
    - q3_1 ( chain3_1 QN ) ( out2 A ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( out3 Y ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( in4 A ) + USE SIGNAL ;
    - si4 ( in4 Y ) ( chain4_0 SI ) + USE SIGNAL ;
    - q4_0 ( chain4_0 QN ) ( chain4_1 SI ) + USE SIGNAL ;
    - q4_1 ( chain4_1 QN ) ( out4 A ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( out4 Y ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( in5 A ) + USE SIGNAL ;
    - si5 ( in5 Y ) ( chain5_0 SI ) + USE SIGNAL ;
    - q5_0 ( chain5_0 QN ) ( chain5_1 SI ) + USE SIGNAL ;
    - q5_1 ( chain5_1 QN ) ( out5 A ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( out5 Y ) + USE SIGNAL ;
END NETS
END DESIGN
