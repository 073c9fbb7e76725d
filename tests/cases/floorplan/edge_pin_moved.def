# Edge check input that must fail: edge_small.def with odo_data[0] one Metal3 track (0.42 um) higher
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cherbourg_vo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2523360 1693440 ) ;
ROW ROW_1_6 CoreSite 2293920 15120 FS DO 457 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 10080 1001700 N DO 5215 BY 1 STEP 480 0 ;
ROW ROW_0_6 CoreSite 2293920 11340 N DO 457 BY 1 STEP 480 0 ;

COMPONENTS 3 ;
    - FILLER_0_4797 sg13g2_fill_8 + SOURCE DIST + PLACED ( 2312640 11340 ) N ;
    - u_memories.g_bank\[0\].g_slice\[2\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10500 11340 ) FS ;
    - u_memories.u_residual.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2096580 752220 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -835600 ) ( 2000 835600 )
        + LAYER TopMetal1 ( -77600 -835600 ) ( -73600 835600 )
        + FIXED ( 2485980 846720 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1380000 360 ) N ;
    - hk_clk + NET hk_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2355360 1693080 ) N ;
    - hk_rst_n + NET hk_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2354400 1693080 ) N ;
    - odo_data[0] + NET odo_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2523000 1210440 ) N ;
    - odo_data[1] + NET odo_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2523000 1175580 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2304480 360 ) N ;
    - trk_ready + NET trk_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1247820 ) N ;
    - trk_valid + NET trk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1250340 ) N ;
END PINS

END DESIGN
