VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO isp_pll
  CLASS BLOCK ;
  FOREIGN isp_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN REFCLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 23.808 22.560 24.000 22.584 ;
    END
  END REFCLK
  PIN REFDIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 20.640 24.000 20.664 ;
    END
  END REFDIV[5]
  PIN REFDIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 20.160 24.000 20.184 ;
    END
  END REFDIV[4]
  PIN REFDIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 19.680 24.000 19.704 ;
    END
  END REFDIV[3]
  PIN REFDIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 19.200 24.000 19.224 ;
    END
  END REFDIV[2]
  PIN REFDIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 18.720 24.000 18.744 ;
    END
  END REFDIV[1]
  PIN REFDIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 18.240 24.000 18.264 ;
    END
  END REFDIV[0]
  PIN FBDIV[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 17.760 24.000 17.784 ;
    END
  END FBDIV[11]
  PIN FBDIV[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 17.280 24.000 17.304 ;
    END
  END FBDIV[10]
  PIN FBDIV[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 16.800 24.000 16.824 ;
    END
  END FBDIV[9]
  PIN FBDIV[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 16.320 24.000 16.344 ;
    END
  END FBDIV[8]
  PIN FBDIV[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 15.840 24.000 15.864 ;
    END
  END FBDIV[7]
  PIN FBDIV[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 15.360 24.000 15.384 ;
    END
  END FBDIV[6]
  PIN FBDIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 14.880 24.000 14.904 ;
    END
  END FBDIV[5]
  PIN FBDIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 14.400 24.000 14.424 ;
    END
  END FBDIV[4]
  PIN FBDIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 13.920 24.000 13.944 ;
    END
  END FBDIV[3]
  PIN FBDIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 13.440 24.000 13.464 ;
    END
  END FBDIV[2]
  PIN FBDIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 12.960 24.000 12.984 ;
    END
  END FBDIV[1]
  PIN FBDIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 12.480 24.000 12.504 ;
    END
  END FBDIV[0]
  PIN POSTDIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 12.000 24.000 12.024 ;
    END
  END POSTDIV[2]
  PIN POSTDIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 11.520 24.000 11.544 ;
    END
  END POSTDIV[1]
  PIN POSTDIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 11.040 24.000 11.064 ;
    END
  END POSTDIV[0]
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.808 8.640 24.000 8.664 ;
    END
  END LOCK
  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 23.808 4.800 24.000 4.824 ;
    END
  END CLKOUT
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.276 0.500 3.876 23.500 ;
        RECT 14.276 0.500 15.876 23.500 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 8.276 0.500 9.876 23.500 ;
        RECT 20.276 0.500 21.876 23.500 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 24.000 24.000 ;
  END
END isp_pll

END LIBRARY
