# Pins check input that must fail: small_good.lef with b_out one Metal2 track (0.48 um) east
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  8 1 12 29 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  28 1 32 29 ;
    END
  END VSS
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 14.9 0.72 15.1 ;
    END
  END a_in
  PIN b_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.38 0 20.58 0.72 ;
    END
  END b_out
  OBS
    LAYER Metal1 ;
      RECT 0 0 40 30 ;
    LAYER Metal2 ;
      RECT 0 0 19.78 30 ;
      RECT 19.78 1.32 21.18 30 ;
      RECT 21.18 0 40 30 ;
    LAYER Metal3 ;
      RECT 0 0 1.32 14.3 ;
      RECT 0 15.7 1.32 30 ;
      RECT 1.32 0 40 30 ;
    LAYER Metal4 ;
      RECT 0 0 40 30 ;
    LAYER Metal5 ;
      RECT 0 0 40 30 ;
    LAYER TopMetal1 ;
      RECT 0 0 6.36 30 ;
      RECT 13.64 0 26.36 30 ;
      RECT 33.64 0 40 30 ;
  END
END small_block

END LIBRARY
