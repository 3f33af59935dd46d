VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 4.99 0 5.13 0.49 ;
    END
  END a
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1590 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 10.05 9.51 10.19 10 ;
    END
  END clk
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 15.11 0 15.25 0.49 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 0 1.4 3.2 4.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT 0 5.4 3.2 8.6 ;
    END
  END VSS
  OBS
    LAYER met1 ;
      RECT 0 0 20 10 ;
    LAYER met2 ;
      RECT 0 0 20 10 ;
    LAYER met3 ;
      RECT 0 0 20 10 ;
  END
END tiny
END LIBRARY
