VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO abstract_case
  CLASS BLOCK ;
  FOREIGN abstract_case 0 0 ;
  ORIGIN 0 0 ;
  SIZE 5.120 BY 2.560 ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.188 0.084 1.212 ;
    END
  END a_in
  PIN c_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 5.051 1.280 5.120 1.312 ;
    END
  END c_in
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.500 0.000 1.524 0.096 ;
    END
  END clk_core
  PIN d_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 2.688 0.000 2.720 0.069 ;
    END
  END d_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M8 ;
        RECT 0.200 0.400 4.920 0.800 ;
      LAYER M9 ;
        RECT 0.400 0.200 0.800 2.360 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M8 ;
        RECT 0.200 1.800 4.920 2.200 ;
      LAYER M9 ;
        RECT 4.200 0.200 4.600 2.360 ;
    END
  END VSS
  OBS
      LAYER M1 ;
        RECT 0.000 0.000 5.120 2.560 ;
      LAYER M2 ;
        RECT 0.000 0.000 5.120 2.560 ;
      LAYER M3 ;
        RECT 0.000 0.000 5.120 2.560 ;
      LAYER M4 ;
        RECT 0.000 0.000 5.120 1.116 ;
        RECT 0.000 1.284 5.120 2.560 ;
        RECT 0.156 1.116 5.120 1.284 ;
      LAYER M5 ;
        RECT 0.000 0.000 1.428 0.168 ;
        RECT 0.000 0.168 5.120 2.560 ;
        RECT 1.596 0.000 5.120 0.168 ;
      LAYER M6 ;
        RECT 0.000 0.104 5.120 0.184 ;
        RECT 0.000 0.360 5.120 0.440 ;
        RECT 0.000 0.616 5.120 0.696 ;
        RECT 0.000 0.872 5.120 0.952 ;
        RECT 0.000 1.128 4.979 1.208 ;
        RECT 0.000 1.384 5.120 1.464 ;
        RECT 0.000 1.640 5.120 1.720 ;
        RECT 0.000 1.896 5.120 1.976 ;
        RECT 0.000 2.152 5.120 2.232 ;
        RECT 0.000 2.408 5.120 2.488 ;
      LAYER M7 ;
        RECT 0.104 0.000 0.184 2.560 ;
        RECT 0.360 0.000 0.440 2.560 ;
        RECT 0.616 0.000 0.696 2.560 ;
        RECT 0.872 0.000 0.952 2.560 ;
        RECT 1.128 0.000 1.208 2.560 ;
        RECT 1.384 0.000 1.464 2.560 ;
        RECT 1.640 0.000 1.720 2.560 ;
        RECT 1.896 0.000 1.976 2.560 ;
        RECT 2.152 0.000 2.232 2.560 ;
        RECT 2.408 0.000 2.488 2.560 ;
        RECT 2.664 0.141 2.744 2.560 ;
        RECT 2.920 0.000 3.000 2.560 ;
        RECT 3.176 0.000 3.256 2.560 ;
        RECT 3.432 0.000 3.512 2.560 ;
        RECT 3.688 0.000 3.768 2.560 ;
        RECT 3.944 0.000 4.024 2.560 ;
        RECT 4.200 0.000 4.280 2.560 ;
        RECT 4.456 0.000 4.536 2.560 ;
        RECT 4.712 0.000 4.792 2.560 ;
        RECT 4.968 0.000 5.048 2.560 ;
  END
END abstract_case

END LIBRARY
