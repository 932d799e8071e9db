# ============================================================================
# thermal_sensor.lef
# Abstract of the thermal and droop sensor
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 12.000 ;
  SYMMETRY X Y ;
  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.008 0.240 1.032 ;
    END
  END droop[0]
  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.392 0.240 1.416 ;
    END
  END droop[1]
  PIN droop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.776 0.240 1.800 ;
    END
  END droop[2]
  PIN droop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.160 0.240 2.184 ;
    END
  END droop[3]
  PIN droop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.544 0.240 2.568 ;
    END
  END droop[4]
  PIN droop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.928 0.240 2.952 ;
    END
  END droop[5]
  PIN droop[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.312 0.240 3.336 ;
    END
  END droop[6]
  PIN droop[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.696 0.240 3.720 ;
    END
  END droop[7]
  PIN temperature[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.080 0.240 4.104 ;
    END
  END temperature[0]
  PIN temperature[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.464 0.240 4.488 ;
    END
  END temperature[1]
  PIN temperature[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.848 0.240 4.872 ;
    END
  END temperature[2]
  PIN temperature[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.232 0.240 5.256 ;
    END
  END temperature[3]
  PIN temperature[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.616 0.240 5.640 ;
    END
  END temperature[4]
  PIN temperature[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.000 0.240 6.024 ;
    END
  END temperature[5]
  PIN temperature[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.384 0.240 6.408 ;
    END
  END temperature[6]
  PIN temperature[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.768 0.240 6.792 ;
    END
  END temperature[7]
  PIN temperature[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.152 0.240 7.176 ;
    END
  END temperature[8]
  PIN temperature[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.536 0.240 7.560 ;
    END
  END temperature[9]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.920 0.240 7.944 ;
    END
  END valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.304 0.240 8.328 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.688 0.240 8.712 ;
    END
  END enable
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.072 0.240 9.096 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.456 0.240 9.480 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.840 0.240 9.864 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.224 0.240 10.248 ;
    END
  END trim[3]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.608 0.240 10.632 ;
    END
  END trim[4]
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.992 0.240 11.016 ;
    END
  END trim[5]
  PIN VDD_SENSOR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0.768 0.000 1.312 12.000 ;
        RECT 4.736 0.000 5.280 12.000 ;
        RECT 8.704 0.000 9.248 12.000 ;
    END
  END VDD_SENSOR
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 2.752 0.000 3.296 12.000 ;
        RECT 6.720 0.000 7.264 12.000 ;
        RECT 10.688 0.000 11.232 12.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M4 ;
      RECT 0.312 0.000 12.000 12.000 ;
      RECT 0.000 0.000 0.312 0.936 ;
      RECT 0.000 1.104 0.312 1.320 ;
      RECT 0.000 1.488 0.312 1.704 ;
      RECT 0.000 1.872 0.312 2.088 ;
      RECT 0.000 2.256 0.312 2.472 ;
      RECT 0.000 2.640 0.312 2.856 ;
      RECT 0.000 3.024 0.312 3.240 ;
      RECT 0.000 3.408 0.312 3.624 ;
      RECT 0.000 3.792 0.312 4.008 ;
      RECT 0.000 4.176 0.312 4.392 ;
      RECT 0.000 4.560 0.312 4.776 ;
      RECT 0.000 4.944 0.312 5.160 ;
      RECT 0.000 5.328 0.312 5.544 ;
      RECT 0.000 5.712 0.312 5.928 ;
      RECT 0.000 6.096 0.312 6.312 ;
      RECT 0.000 6.480 0.312 6.696 ;
      RECT 0.000 6.864 0.312 7.080 ;
      RECT 0.000 7.248 0.312 7.464 ;
      RECT 0.000 7.632 0.312 7.848 ;
      RECT 0.000 8.016 0.312 8.232 ;
      RECT 0.000 8.400 0.312 8.616 ;
      RECT 0.000 8.784 0.312 9.000 ;
      RECT 0.000 9.168 0.312 9.384 ;
      RECT 0.000 9.552 0.312 9.768 ;
      RECT 0.000 9.936 0.312 10.152 ;
      RECT 0.000 10.320 0.312 10.536 ;
      RECT 0.000 10.704 0.312 10.920 ;
      RECT 0.000 11.088 0.312 12.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 0.696 12.000 ;
      RECT 1.384 0.000 2.680 12.000 ;
      RECT 3.368 0.000 4.664 12.000 ;
      RECT 5.352 0.000 6.648 12.000 ;
      RECT 7.336 0.000 8.632 12.000 ;
      RECT 9.320 0.000 10.616 12.000 ;
      RECT 11.304 0.000 12.000 12.000 ;
  END
END thermal_sensor

END LIBRARY
