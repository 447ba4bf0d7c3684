# ----------------------------------------------------------------------------
# off_edge.lef : planted abstract with lor_ready inside the north edge
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kfp_top
  CLASS BLOCK ;
  SIZE 2839.68 BY 2026.08 ;
  PIN lor_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1488.38 2025.36 1488.58 2026.08 ;
    END
  END lor_valid
  PIN lor_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1487.90 2024.64 1488.10 2025.36 ;
    END
  END lor_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  9.6 1989.86 2830.08 1992.06 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  9.6 1985.66 2830.08 1987.86 ;
    END
  END VSS
END kfp_top

END LIBRARY
