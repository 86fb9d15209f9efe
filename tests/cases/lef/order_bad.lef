VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO marengo_tjd
  FOREIGN marengo_tjd 0 0 ;
  CLASS BLOCK ;
  SIZE 2373.41 BY 1532.71 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 41.868000 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 4.768000 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal5 ;
    PORT
      LAYER Metal4 ;
        RECT  750.29 0 750.47 0.72 ;
    END
  END clk
  PIN fe_bus_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  0 1507.62 0.72 1507.81 ;
    END
  END fe_bus_in[0]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2274.39 0 2274.57 0.72 ;
    END
  END m_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2300 0 2300.18 0.72 ;
    END
  END scan_en
  OBS
    LAYER Metal1 ;
     RECT  0 0 2373.41 1532.71 ;
    LAYER TopMetal1 ;
     RECT  0 0 2373.41 1532.71 ;
  END
END marengo_tjd
END LIBRARY
