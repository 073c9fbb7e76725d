# Hand-written case of the metal-only patch stage: two spare groups 320 um apart, a few logic cells, ties and fill
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cherbourg_vo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 404160 60480 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 800 BY 1 STEP 480 0 ;

COMPONENTS 23 ;
    - spare_0_0_inv_1_0 sg13g2_inv_1 + FIXED ( 20160 18900 ) N ;
    - spare_0_0_inv_1_1 sg13g2_inv_1 + FIXED ( 21600 18900 ) N ;
    - spare_0_0_nand2_1_0 sg13g2_nand2_1 + FIXED ( 23040 18900 ) N ;
    - spare_0_0_nand2_1_1 sg13g2_nand2_1 + FIXED ( 24960 18900 ) N ;
    - spare_0_0_nor2_1_0 sg13g2_nor2_1 + FIXED ( 26880 18900 ) N ;
    - tie_low_0_0_0 sg13g2_tielo + PLACED ( 28800 18900 ) N ;
    - spare_1_0_inv_1_0 sg13g2_inv_1 + FIXED ( 340320 18900 ) N ;
    - spare_1_0_nand2_1_0 sg13g2_nand2_1 + FIXED ( 341760 18900 ) N ;
    - spare_1_0_nand2_1_1 sg13g2_nand2_1 + FIXED ( 343680 18900 ) N ;
    - spare_1_0_nor2_1_0 sg13g2_nor2_1 + FIXED ( 345600 18900 ) N ;
    - tie_low_1_0_0 sg13g2_tielo + PLACED ( 347520 18900 ) N ;
    - drv_a sg13g2_buf_1 + PLACED ( 30240 22680 ) FS ;
    - drv_b sg13g2_buf_1 + PLACED ( 40320 22680 ) FS ;
    - drv_c sg13g2_inv_1 + PLACED ( 45600 22680 ) FS ;
    - load_0 sg13g2_inv_1 + PLACED ( 50400 22680 ) FS ;
    - load_1 sg13g2_inv_1 + PLACED ( 55200 22680 ) FS ;
    - load_2 sg13g2_nand2_1 + PLACED ( 60000 22680 ) FS ;
    - tie_high_0 sg13g2_tiehi + PLACED ( 57600 26460 ) N ;
    - fill_0 sg13g2_fill_2 + PLACED ( 30720 18900 ) N ;
    - fill_1 sg13g2_fill_1 + PLACED ( 31680 18900 ) N ;
    - fill_2 sg13g2_fill_2 + PLACED ( 61920 22680 ) FS ;
    - decap_0 sg13g2_decap_4 + PLACED ( 63360 22680 ) FS ;
    - fill_3 sg13g2_fill_2 + PLACED ( 349440 18900 ) N ;
END COMPONENTS

PINS 5 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 24570 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 28350 ) N ;
    - out_0 + NET out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 404010 24570 ) N ;
    - out_1 + NET out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 404010 28350 ) N ;
    - out_2 + NET out_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 404010 32130 ) N ;
END PINS

NETS 11 ;
    - in_a ( PIN in_a ) ( drv_a A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( drv_b A ) + USE SIGNAL ;
    - n_a ( drv_a X ) ( drv_c A ) ( load_1 A ) + USE SIGNAL ;
    - n_b ( drv_b X ) ( load_2 A ) + USE SIGNAL ;
    - n_c ( drv_c Y ) ( load_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 46570 24570 ) ( 50870 * ) ;
    - out_0 ( load_0 Y ) ( PIN out_0 ) + USE SIGNAL ;
    - out_1 ( load_1 Y ) ( PIN out_1 ) + USE SIGNAL ;
    - out_2 ( load_2 Y ) ( PIN out_2 ) + USE SIGNAL ;
    - tie_low_0_0_0_net ( tie_low_0_0_0 L_LO ) ( spare_0_0_inv_1_0 A ) ( spare_0_0_inv_1_1 A ) ( spare_0_0_nand2_1_0 A ) ( spare_0_0_nand2_1_0 B ) ( spare_0_0_nand2_1_1 A ) ( spare_0_0_nand2_1_1 B ) ( spare_0_0_nor2_1_0 A ) ( spare_0_0_nor2_1_0 B ) + USE SIGNAL ;
    - tie_low_1_0_0_net ( tie_low_1_0_0 L_LO ) ( spare_1_0_inv_1_0 A ) ( spare_1_0_nand2_1_0 A ) ( spare_1_0_nand2_1_0 B ) ( spare_1_0_nand2_1_1 A ) ( spare_1_0_nand2_1_1 B ) ( spare_1_0_nor2_1_0 A ) ( spare_1_0_nor2_1_0 B ) + USE SIGNAL ;
    - tie_high_0_net ( tie_high_0 L_HI ) ( load_2 B ) + USE SIGNAL ;
END NETS

END DESIGN
