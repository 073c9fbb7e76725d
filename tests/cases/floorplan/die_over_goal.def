# Floorplan check input that must fail: release 4.0's core of 4,950 sites by 419 rows with one site more of margin in x, a die of 2397.12 x 1606.50 um (3,850,973 um2) over the 3,850,000 um2 goal
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cherbourg_vo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2397120 1606500 ) ;

ROW ROW_0 CoreSite 10560 11340 N DO 4950 BY 1 STEP 480 0 ;
ROW ROW_418 CoreSite 10560 1591380 FS DO 4950 BY 1 STEP 480 0 ;

COMPONENTS 0 ;
END COMPONENTS

PINS 0 ;
END PINS

END DESIGN
