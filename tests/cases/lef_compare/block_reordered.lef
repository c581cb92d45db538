VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.2 BY 3.6 ;
  SYMMETRY X Y ;
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 0 1.236 0.072 1.26 ;
    END
  END din[0]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.200 2.460 4.128 2.436 ;
      LAYER M4 ;
        RECT 3.288 0 3.312 0.072 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 3.804 0.3 3.9 3.3 ;
        RECT 0.30 0.30 0.396 3.30 ;
        POLYGON 3.9 3.3 3.9 3.204 0.3 3.204 0.3 3.3 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 2.088 3.528 2.112 3.6 ;
    END
  END clk
  OBS
    LAYER M2 ;
      RECT 0 0 4.2 3.6 ;
    LAYER M3 ;
      RECT 0.2 0.2 4 3.4 ;
  END
END blk

END LIBRARY
