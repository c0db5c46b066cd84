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
COMPONENTS 16 ;
    - spare_lane_0_tielo TIELOx1 + PLACED ( 1080 1080 ) N ;
    - spare_lane_0_tiehi TIEHIx1 + PLACED ( 1242 1080 ) N ;
    - spare_lane_0_flop_0 DFFHQNx1 + PLACED ( 1404 1080 ) N ;
    - spare_lane_0_floprst_0 DFFASRHQNx1 + PLACED ( 2484 1080 ) N ;
    - spare_lane_0_inv_0 INVx1 + PLACED ( 1080 1350 ) FS ;
    - spare_lane_0_inv_1 INVx1 + PLACED ( 1242 1350 ) FS ;
    - spare_lane_0_nand_0 NAND2x1 + PLACED ( 1404 1350 ) FS ;
    - spare_lane_1_tielo TIELOx1 + PLACED ( 12096 1080 ) N ;
    - spare_lane_1_tiehi TIEHIx1 + PLACED ( 12258 1080 ) N ;
    - spare_lane_1_flop_0 SDFHx1 + PLACED ( 12420 1080 ) N ;
    - spare_lane_1_floprst_0 DFFASRHQNx1 + PLACED ( 13770 1080 ) N ;
    - spare_lane_1_inv_0 INVx1 + PLACED ( 12096 1350 ) FS ;
    - spare_lane_1_nand_0 NAND2x1 + PLACED ( 12258 1350 ) FS ;
    - logic0 BUFx2 + PLACED ( 3024 2160 ) N ;
    - logic1 BUFx2 + PLACED ( 9990 2160 ) N ;
    - far_buf BUFx2 + PLACED ( 27000 8100 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4000 ) N ;
END PINS
NETS 7 ;
    - spare_lane_0_lo ( spare_lane_0_tielo L ) ( spare_lane_0_flop_0 D ) ( spare_lane_0_flop_0 CLK )
      ( spare_lane_0_floprst_0 D ) ( spare_lane_0_floprst_0 CLK ) ( spare_lane_0_inv_0 A ) ( spare_lane_0_inv_1 A )
      + USE SIGNAL ;
    - spare_lane_0_hi ( spare_lane_0_tiehi H ) ( spare_lane_0_floprst_0 SETN ) ( spare_lane_0_floprst_0 RESETN )
      + USE SIGNAL ;
    - spare_lane_1_lo ( spare_lane_1_tielo L ) ( spare_lane_1_flop_0 D ) ( spare_lane_1_flop_0 CLK )
      ( spare_lane_1_flop_0 SI ) ( spare_lane_1_flop_0 SE ) ( spare_lane_1_floprst_0 D ) ( spare_lane_1_floprst_0 CLK )
      ( spare_lane_1_inv_0 A ) ( spare_lane_1_nand_0 A ) ( spare_lane_1_nand_0 B ) ( spare_lane_0_nand_0 A )
      + USE SIGNAL ;
    - spare_lane_1_hi ( spare_lane_1_tiehi H ) ( spare_lane_1_floprst_0 SETN ) ( spare_lane_1_floprst_0 RESETN )
      + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_lane_0_nand_0 B ) + USE SIGNAL ;
    - n1 ( spare_lane_0_inv_1 Y ) ( logic1 A ) + USE SIGNAL ;
    - n2 ( logic0 Y ) ( far_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
