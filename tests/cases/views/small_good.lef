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
        RECT  19.9 0 20.1 0.72 ;
    END
  END b_out
  OBS
    LAYER Metal1 ;
      RECT 0 0 40 30 ;
    LAYER Metal2 ;
      RECT 0 0 19.3 30 ;
      RECT 19.3 1.32 20.7 30 ;
      RECT 20.7 0 40 30 ;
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
