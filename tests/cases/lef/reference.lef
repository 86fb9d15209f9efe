VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO marengo_tjd
  FOREIGN marengo_tjd 0 0 ;
  CLASS BLOCK ;
  SIZE 2637.12 BY 1648.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 41.868000 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 4.768000 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal5 ;
    PORT
      LAYER Metal4 ;
        RECT  833.66 0 833.86 0.72 ;
    END
  END clk
  PIN fe_bus_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1621.1 0.72 1621.3 ;
    END
  END fe_bus_in[0]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2527.1 0 2527.3 0.72 ;
    END
  END m_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1997.18 0 1997.38 0.72 ;
    END
  END scan_en
  OBS
    LAYER Metal1 ;
     RECT  0 0 2637.12 1648.08 ;
    LAYER TopMetal1 ;
     RECT  0 0 2637.12 1648.08 ;
  END
END marengo_tjd
END LIBRARY
