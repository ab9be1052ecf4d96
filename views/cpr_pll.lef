VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cpr_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN cpr_pll 0 0 ;
  SIZE 45.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN setting[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.016 29.760 2.040 30.000 ;
    END
  END setting[0]
  PIN setting[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.976 29.760 3.000 30.000 ;
    END
  END setting[1]
  PIN setting[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.936 29.760 3.960 30.000 ;
    END
  END setting[2]
  PIN setting[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.896 29.760 4.920 30.000 ;
    END
  END setting[3]
  PIN setting[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.856 29.760 5.880 30.000 ;
    END
  END setting[4]
  PIN setting[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.816 29.760 6.840 30.000 ;
    END
  END setting[5]
  PIN setting[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.776 29.760 7.800 30.000 ;
    END
  END setting[6]
  PIN setting[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.736 29.760 8.760 30.000 ;
    END
  END setting[7]
  PIN setting[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.696 29.760 9.720 30.000 ;
    END
  END setting[8]
  PIN setting[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.656 29.760 10.680 30.000 ;
    END
  END setting[9]
  PIN setting[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.616 29.760 11.640 30.000 ;
    END
  END setting[10]
  PIN setting[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.576 29.760 12.600 30.000 ;
    END
  END setting[11]
  PIN setting[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.536 29.760 13.560 30.000 ;
    END
  END setting[12]
  PIN setting[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.496 29.760 14.520 30.000 ;
    END
  END setting[13]
  PIN setting[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.456 29.760 15.480 30.000 ;
    END
  END setting[14]
  PIN setting[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.416 29.760 16.440 30.000 ;
    END
  END setting[15]
  PIN setting[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.376 29.760 17.400 30.000 ;
    END
  END setting[16]
  PIN setting[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.336 29.760 18.360 30.000 ;
    END
  END setting[17]
  PIN setting[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.296 29.760 19.320 30.000 ;
    END
  END setting[18]
  PIN setting[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.256 29.760 20.280 30.000 ;
    END
  END setting[19]
  PIN reset_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.216 29.760 21.240 30.000 ;
    END
  END reset_n
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 22.464 29.760 22.488 30.000 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.712 29.760 23.736 30.000 ;
    END
  END lock
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 25.920 29.760 25.944 30.000 ;
    END
  END ref_clk
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 9.200 44.000 10.800 ;
        RECT 1.000 21.200 44.000 22.800 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.000 3.200 44.000 4.800 ;
        RECT 1.000 15.200 44.000 16.800 ;
    END
  END AVSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 45.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 45.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 45.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 45.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 45.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 45.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 45.000 29.700 ;
  END
END cpr_pll

END LIBRARY
