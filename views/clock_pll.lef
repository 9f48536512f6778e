VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clock_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN clock_pll 0 0 ;
  SIZE 180 BY 150 ;
  SYMMETRY X Y ;
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 45.26 180 45.46 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 2.0 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 50.30 180 50.50 ;
    END
  END clk_out
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 55.34 180 55.54 ;
    END
  END ref_clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 60.38 180 60.58 ;
    END
  END enable
  PIN config[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 65.42 180 65.62 ;
    END
  END config[0]
  PIN config[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 70.46 180 70.66 ;
    END
  END config[1]
  PIN config[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 75.50 180 75.70 ;
    END
  END config[2]
  PIN config[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 80.54 180 80.74 ;
    END
  END config[3]
  PIN config[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 85.58 180 85.78 ;
    END
  END config[4]
  PIN config[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 90.62 180 90.82 ;
    END
  END config[5]
  PIN config[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 95.66 180 95.86 ;
    END
  END config[6]
  PIN config[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 178.8 100.70 180 100.90 ;
    END
  END config[7]
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 20 0 30 6 ;
    END
  END VDD_PLL
  PIN VSS_PLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 40 0 50 6 ;
    END
  END VSS_PLL
  OBS
    LAYER Metal1 ;
      RECT 0 0 180 150 ;
    LAYER Metal2 ;
      RECT 0 0 180 150 ;
    LAYER Metal4 ;
      RECT 0 0 180 150 ;
    LAYER Metal5 ;
      RECT 0 0 180 150 ;
    LAYER Metal3 ;
      RECT 0 0 178.8 150 ;
      RECT 178.8 0.00 180 44.86 ;
      RECT 178.8 45.86 180 49.90 ;
      RECT 178.8 50.90 180 54.94 ;
      RECT 178.8 55.94 180 59.98 ;
      RECT 178.8 60.98 180 65.02 ;
      RECT 178.8 66.02 180 70.06 ;
      RECT 178.8 71.06 180 75.10 ;
      RECT 178.8 76.10 180 80.14 ;
      RECT 178.8 81.14 180 85.18 ;
      RECT 178.8 86.18 180 90.22 ;
      RECT 178.8 91.22 180 95.26 ;
      RECT 178.8 96.26 180 100.30 ;
      RECT 178.8 101.30 180 150.00 ;
    LAYER TopMetal1 ;
      RECT 0 8 180 150 ;
      RECT 0 0 18 8 ;
      RECT 32 0 38 8 ;
      RECT 52 0 180 8 ;
  END
END clock_pll

END LIBRARY
