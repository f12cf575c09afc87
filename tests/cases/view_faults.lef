# Abstract with faults: 10 um short, cap_first turned, cap_ready moved, clk missing, scan_out[0] extra,
# VDD on Metal5 and no Metal4 blockage
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO view_faults
  CLASS BLOCK ;
  FOREIGN view_faults 0 0 ;
  SIZE 100 BY 50 ;
  PIN cap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 29.9 0.72 30.1 ;
    END
  END cap_valid
  PIN cap_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 39.9 0.72 40.1 ;
    END
  END cap_first
  PIN cap_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 35.9 100 36.1 ;
    END
  END cap_ready
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 60 0 60.2 0.72 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 27 5 33 55 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 67 5 73 55 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 50 ;
    LAYER Metal2 ;
      RECT 0 0 100 50 ;
    LAYER Metal3 ;
      RECT 0 0 100 50 ;
    LAYER TopMetal1 ;
      RECT 0 0 100 50 ;
  END
END view_faults

END LIBRARY
