VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - spare_0_0_nand2_0 sg13g2_nand2_1 + FIXED ( 10080 3780 ) N ;
    - spare_0_0_dff sg13g2_sdfrbpq_1 + FIXED ( 14880 3780 ) N ;
    - _101_ sg13g2_inv_1 + PLACED ( 20160 7560 ) FS ;
    - FILLER_0_9 sg13g2_fill_1 + PLACED ( 31000 3780 ) N ;
END COMPONENTS
END DESIGN
