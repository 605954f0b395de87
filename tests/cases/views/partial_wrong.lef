VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO order_tracker
  FOREIGN order_tracker 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN cap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 2.1589 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.1389 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 4.006 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 LAYER Metal1 ;
    PORT
      LAYER Metal4 ;
        RECT  30 79.28 30.2 80 ;
    END
  END cap_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.1218 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 1.9178 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 4.2169 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.006 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.0722 LAYER Via1 ;
    ANTENNAPARTIALCUTAREA 0.0722 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1.4508 LAYER Metal1 ;
    PORT
      LAYER Metal4 ;
        RECT  49.9 0 50.1 0.72 ;
    END
  END clk
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.1218 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 4.296 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 4.1249 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.0722 LAYER Via1 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
    ANTENNADIFFAREA 0.7086 LAYER Metal1 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 LAYER Metal1 ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 40 100 40.2 ;
    END
  END res_valid
  PIN spec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 0.1189 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 5.1278 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.2578 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 3.156 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.0722 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.0722 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 LAYER Metal1 ;
      ANTENNAGATEAREA 0.20085 LAYER Metal2 ;
    PORT
      LAYER Metal3 ;
        RECT  0 40 0.72 40.2 ;
    END
  END spec_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 2 12.2 78 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 2 22.2 78 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 80 ;
    LAYER Metal2 ;
     RECT  0 0 100 80 ;
    LAYER Metal3 ;
     RECT  0 0 100 80 ;
    LAYER Metal4 ;
     RECT  0 0 100 80 ;
    LAYER Metal5 ;
     RECT  0 0 100 80 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 80 ;
  END
END order_tracker
END LIBRARY
