# Edge check input cut from release 4.0's floorplan: the die, three rows, the south row's clock channel with clk in it, the residual memory, a fill cell and seven pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cherbourg_vo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2396160 1606500 ) ;
ROW ROW_0_6 CoreSite 2144160 11340 N DO 504 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 10080 245700 N DO 4950 BY 1 STEP 480 0 ;
ROW ROW_173_1 CoreSite 10080 665280 FS DO 4060 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 2144160 11340 ) N ;
    - u_memories.g_bank\[0\].g_slice\[3\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 863940 11340 ) FS ;
    - u_memories.g_bank\[1\].g_slice\[3\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 1290660 11340 ) FS ;
    - u_memories.u_residual.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 1969380 706860 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1290240 360 ) N ;
    - hk_clk + NET hk_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2228160 1606140 ) N ;
    - hk_rst_n + NET hk_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2227200 1606140 ) N ;
    - odo_data[0] + NET odo_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2395800 1123080 ) N ;
    - odo_data[1] + NET odo_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2395800 1088640 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2395800 1203720 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2177280 360 ) N ;
END PINS

END DESIGN
