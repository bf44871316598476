# Bad abstract of the block in small.def: pin a moved by 0.1 um and covered on M3, pin b on M4 in
# place of M5, no obstruction on M6, an open M7 column away from every pin, and a shape on M8
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2.091 0 2.109 0.108 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  3.988 0 4.012 0.108 ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  5.712 0.5 6.288 4.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 10 5 ;
    LAYER M2 ;
     RECT  0 0 10 5 ;
    LAYER M3 ;
     RECT  0 0 10 5 ;
    LAYER M4 ;
     RECT  0 0 3.9 5 ;
     RECT  4.1 0 10 5 ;
     RECT  3.9 0.2 4.1 5 ;
    LAYER M5 ;
     RECT  0 0 3.9 5 ;
     RECT  4.1 0 10 5 ;
     RECT  3.9 0.2 4.1 5 ;
    LAYER M7 ;
     RECT  0 0 5.64 5 ;
     RECT  6.36 0 8 5 ;
     RECT  9 0 10 5 ;
     RECT  5.64 0 6.36 0.428 ;
     RECT  5.64 4.572 6.36 5 ;
    LAYER M8 ;
     RECT  0 0 10 5 ;
  END
END small

END LIBRARY
