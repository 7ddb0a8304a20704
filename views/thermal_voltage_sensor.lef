VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

MACRO thermal_voltage_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_voltage_sensor 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;

  PIN result[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 11.648 0.384 11.680 ;
    END
  END result[0]

  PIN result[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 12.160 0.384 12.192 ;
    END
  END result[1]

  PIN result[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 12.672 0.384 12.704 ;
    END
  END result[2]

  PIN result[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 13.184 0.384 13.216 ;
    END
  END result[3]

  PIN result[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 13.696 0.384 13.728 ;
    END
  END result[4]

  PIN result[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 14.208 0.384 14.240 ;
    END
  END result[5]

  PIN result[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 14.720 0.384 14.752 ;
    END
  END result[6]

  PIN result[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 15.232 0.384 15.264 ;
    END
  END result[7]

  PIN result[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 15.744 0.384 15.776 ;
    END
  END result[8]

  PIN result[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 16.256 0.384 16.288 ;
    END
  END result[9]

  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 16.768 0.384 16.800 ;
    END
  END done

  PIN select
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 17.280 0.384 17.312 ;
    END
  END select

  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 17.792 0.384 17.824 ;
    END
  END start

  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 0.000 18.304 0.384 18.336 ;
    END
  END clk

  PIN VDD_SENSOR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 5.760 0.000 6.304 30.000 ;
        RECT 17.728 0.000 18.272 30.000 ;
    END
  END VDD_SENSOR

  PIN VSS_SENSOR
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 11.712 0.000 12.256 30.000 ;
        RECT 23.744 0.000 24.288 30.000 ;
    END
  END VSS_SENSOR

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M6 ;
      RECT 0.464 0.000 30.000 30.000 ;
      RECT 0.000 0.000 0.464 11.568 ;
      RECT 0.000 11.760 0.464 12.080 ;
      RECT 0.000 12.272 0.464 12.592 ;
      RECT 0.000 12.784 0.464 13.104 ;
      RECT 0.000 13.296 0.464 13.616 ;
      RECT 0.000 13.808 0.464 14.128 ;
      RECT 0.000 14.320 0.464 14.640 ;
      RECT 0.000 14.832 0.464 15.152 ;
      RECT 0.000 15.344 0.464 15.664 ;
      RECT 0.000 15.856 0.464 16.176 ;
      RECT 0.000 16.368 0.464 16.688 ;
      RECT 0.000 16.880 0.464 17.200 ;
      RECT 0.000 17.392 0.464 17.712 ;
      RECT 0.000 17.904 0.464 18.224 ;
      RECT 0.000 18.416 0.464 30.000 ;
    LAYER M7 ;
      RECT 0.464 0.000 5.688 30.000 ;
      RECT 0.000 0.000 0.464 11.200 ;
      RECT 0.000 18.784 0.464 30.000 ;
      RECT 6.376 0.000 11.640 30.000 ;
      RECT 12.328 0.000 17.656 30.000 ;
      RECT 18.344 0.000 23.672 30.000 ;
      RECT 24.360 0.000 30.000 30.000 ;
  END

END thermal_voltage_sensor

END LIBRARY
