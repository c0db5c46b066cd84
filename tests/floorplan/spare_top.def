VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tarn_eq ;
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
COMPONENTS 18 ;
    - spare_front_0_tielo TIELOx1 + PLACED ( 1080 1080 ) N ;
    - spare_front_0_tiehi TIEHIx1 + PLACED ( 1242 1080 ) N ;
    - spare_front_0_flop_0 DFFHQNx1 + PLACED ( 1404 1080 ) N ;
    - spare_front_0_floprst_0 DFFASRHQNx1 + PLACED ( 2484 1080 ) N ;
    - spare_front_0_inv_0 INVx1 + PLACED ( 1080 1350 ) FS ;
    - spare_front_0_inv_1 INVx1 + PLACED ( 1242 1350 ) FS ;
    - spare_front_0_nand_0 NAND2x1 + PLACED ( 1404 1350 ) FS ;
    - spare_back_0_tielo TIELOx1 + PLACED ( 19980 1080 ) N ;
    - spare_back_0_tiehi TIEHIx1 + PLACED ( 20142 1080 ) N ;
    - spare_back_0_flop_0 DFFHQNx1 + PLACED ( 20304 1080 ) N ;
    - spare_back_0_floprst_0 DFFASRHQNx1 + PLACED ( 21384 1080 ) N ;
    - spare_back_0_inv_0 INVx1 + PLACED ( 19980 1350 ) FS ;
    - spare_back_0_inv_1 INVx1 + PLACED ( 20142 1350 ) FS ;
    - spare_back_0_nand_0 NAND2x1 + PLACED ( 20304 1350 ) FS ;
    - gate0 BUFx2 + PLACED ( 21060 2160 ) N ;
    - gate1 BUFx2 + PLACED ( 3024 2160 ) N ;
    - mid_buf BUFx2 + PLACED ( 12096 8100 ) N ;
    - tap0 TAPCELL + PLACED ( 27000 8100 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_front_0_lo ( spare_front_0_tielo L ) ( spare_front_0_flop_0 D ) ( spare_front_0_floprst_0 D )
      ( spare_front_0_floprst_0 CLK ) ( spare_front_0_floprst_0 RESETN ) ( spare_front_0_inv_0 A )
      ( spare_front_0_inv_1 A ) ( spare_front_0_nand_0 A ) ( spare_front_0_nand_0 B ) + USE SIGNAL ;
    - spare_front_0_hi ( spare_front_0_tiehi H ) ( spare_front_0_floprst_0 SETN ) + USE SIGNAL ;
    - spare_back_0_lo ( spare_back_0_tielo L ) ( spare_back_0_flop_0 D ) ( spare_back_0_flop_0 CLK )
      ( spare_back_0_floprst_0 D ) ( spare_back_0_floprst_0 CLK ) ( spare_back_0_inv_0 A ) ( spare_back_0_inv_1 A )
      ( spare_back_0_nand_0 A ) ( spare_back_0_nand_0 B ) ( gate0 A ) + USE SIGNAL ;
    - spare_back_0_hi ( spare_back_0_tiehi H ) ( spare_back_0_floprst_0 SETN ) ( spare_back_0_floprst_0 RESETN )
      + USE SIGNAL ;
    - n0 ( gate0 Y ) ( gate1 A ) + USE SIGNAL ;
    - n1 ( gate1 Y ) ( mid_buf A ) + USE SIGNAL ;
END NETS
SCANCHAINS 1 ;
    - chain0
      + START PIN scan_in[0]
      + ORDERED
        spare_back_0_flop_0 ( IN D ) ( OUT QN )
      + STOP PIN scan_out[0] ;
END SCANCHAINS
END DESIGN
