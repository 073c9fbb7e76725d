VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
- u_inv sg13g2_inv_1 + PLACED ( 10080 11340 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
