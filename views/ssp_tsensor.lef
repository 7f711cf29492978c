# ============================================================================
# ssp_tsensor.lef  --  Thermal sensor abstract view
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ssp_tsensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ssp_tsensor 0 0 ;
  SIZE 16.000 BY 16.000 ;
  SYMMETRY X Y ;

  # signal pins, M7 tracks at the north edge
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 1.216 15.000 1.248 16.000 ;
    END
  END EN
  PIN TRIM[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 2.112 15.000 2.144 16.000 ;
    END
  END TRIM[0]
  PIN TRIM[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 3.008 15.000 3.040 16.000 ;
    END
  END TRIM[1]
  PIN TRIM[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 3.904 15.000 3.936 16.000 ;
    END
  END TRIM[2]
  PIN TRIM[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 4.800 15.000 4.832 16.000 ;
    END
  END TRIM[3]
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 5.696 15.000 5.728 16.000 ;
    END
  END CLK
  PIN CODE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 6.592 15.000 6.624 16.000 ;
    END
  END CODE[0]
  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 7.488 15.000 7.520 16.000 ;
    END
  END CODE[1]
  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.384 15.000 8.416 16.000 ;
    END
  END CODE[2]
  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.280 15.000 9.312 16.000 ;
    END
  END CODE[3]
  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.176 15.000 10.208 16.000 ;
    END
  END CODE[4]
  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 11.072 15.000 11.104 16.000 ;
    END
  END CODE[5]
  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 11.968 15.000 12.000 16.000 ;
    END
  END CODE[6]
  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 12.864 15.000 12.896 16.000 ;
    END
  END CODE[7]
  PIN CODE[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 13.760 15.000 13.792 16.000 ;
    END
  END CODE[8]
  PIN CODE[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 14.656 15.000 14.688 16.000 ;
    END
  END CODE[9]

  # supply straps, M8
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 5.536 16.000 6.536 ;
        RECT 0.000 13.536 16.000 14.536 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 1.536 16.000 2.536 ;
        RECT 0.000 9.536 16.000 10.536 ;
    END
  END VSS

  # no routing through the sensor below M7
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 16.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 16.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 16.000 16.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 16.000 16.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 16.000 16.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 16.000 16.000 ;
  END
END ssp_tsensor

END LIBRARY
