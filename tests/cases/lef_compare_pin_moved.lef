# lef_compare_base.lef with one RECT of pin wr_data[1] moved one M4 track
# (0.048 um) up; scripts/lef_compare.py must name that pin and exit 1.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO eutin_es
  FOREIGN eutin_es 0 0 ;
  CLASS BLOCK ;
  SIZE 240.192 BY 160.11 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  233.29 2.151 234.89 157.959 ;
        RECT  227.89 2.151 229.49 157.959 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  230.59 2.151 232.19 157.959 ;
    END
  END VSS
  PIN clk_sys
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.048 0 120.072 0.084 ;
    END
  END clk_sys
  PIN wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.404 0.084 40.428 ;
    END
  END wr_data[0]
  PIN wr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.548 0.084 40.572 ;
    END
  END wr_data[1]
  PIN rd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.012 240.192 60.036 ;
    END
  END rd_valid
  OBS
    LAYER M1 ;
     RECT  0 0 240.192 160.11 ;
    LAYER M4 ;
     RECT  0 0 240.192 160.11 ;
  END
END eutin_es
END LIBRARY
