# Small abstract for the LEF comparison's own test (flow/compare_lef.py), written by hand
VERSION 5.8 ;
MACRO mps
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10 1 10.2 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20 1 20.2 ;
    END
  END rst_n
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99 10 100 10.2 ;
    END
  END rpt_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 0 20 50 ;
    END
  END VDD
END mps
END LIBRARY
