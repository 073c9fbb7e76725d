VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 4 ;
    - tie_low_0 sg13g2_tielo + PLACED ( 12480 3780 ) N ;
    - u1 sg13g2_inv_1 + PLACED ( 1920 3780 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - spare_0_0_inv_1_0 sg13g2_inv_1 + FIXED ( 9600 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2400 0 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 5280 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 20160 7560 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20160 3780 ) ;
END SPECIALNETS
NETS 5 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2400 0 ) ( * 5460 )
      NEW Metal1 ( 2400 5460 ) Via1_XY ;
    - n1 ( u1 Y ) ( spare_0_0_inv_1_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2880 5880 ) ( * 6720 )
      NEW Metal3 ( 2880 6720 ) ( 10080 * )
      NEW Metal2 ( 10080 5460 ) ( * 6720 )
      NEW Metal2 ( 2880 6720 ) Via2_YX
      NEW Metal2 ( 10080 6720 ) Via2_YX
      NEW Metal1 ( 2880 5880 ) Via1_YY
      NEW Metal1 ( 10080 5460 ) Via1_XY ;
    - tie_low_0_net ( tie_low_0 L_LO ) + USE SIGNAL ;
    - y ( PIN y ) ( u2 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 6240 0 ) ( * 5880 )
      NEW Metal2 ( 5760 5880 ) ( 6240 * )
      NEW Metal1 ( 5760 5880 ) Via1_YY ;
    - eco_net_1 ( spare_0_0_inv_1_0 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 10560 5880 ) ( * 7140 )
      NEW Metal3 ( 5280 7140 ) ( 10560 * )
      NEW Metal2 ( 5280 5460 ) ( * 7140 )
      NEW Metal2 ( 5280 7140 ) Via2_YX
      NEW Metal2 ( 10560 7140 ) Via2_YX
      NEW Metal1 ( 5280 5460 ) Via1_XY
      NEW Metal1 ( 10560 5880 ) Via1_YY ;
END NETS
END DESIGN
