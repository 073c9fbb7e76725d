VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 900000 ) ;
COMPONENTS 2 ;
    - u_low RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 20000 20000 ) N ;
    - u_wide RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 420000 ) N ;
END COMPONENTS
END DESIGN
