# Floorplan check input that must fail: a turned macro, a 512x64 macro, a track pin on the north edge, a TopMetal2 strap and a clock gate off scan_en
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cherbourg_vo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3077280 2063880 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 6369 BY 1 STEP 480 0 ;
ROW ROW_539 CoreSite 10080 2048760 FS DO 6369 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
    - u_memories.g_bank\[0\].g_slice\[0\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 10500 1000000 ) E ;
    - u_memories.g_point\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 1000000 11340 ) N ;
    - u_tri_gate.u_gate sg13g2_slgcp_1 + PLACED ( 2000160 1001700 ) N ;
    - tie_low sg13g2_tielo + PLACED ( 2010240 1001700 ) N ;
END COMPONENTS

PINS 2 ;
    - trk_valid + NET trk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 1500240 2063880 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 2900160 0 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 100000 11340 ) ( 100000 2048760 )
      + USE POWER ;
END SPECIALNETS

NETS 3 ;
    - trk_valid ( PIN trk_valid ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - tie_net ( tie_low L_LO ) ( u_tri_gate.u_gate SCE ) + USE SIGNAL ;
END NETS

END DESIGN
