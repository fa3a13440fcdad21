VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO prd_rx
  CLASS BLOCK ;
  SIZE 39.36 BY 37.8 ;
  PIN rx_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 4.9 0 5.1 0.5 ;
    END
  END rx_i[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 4.9 37.3 5.1 37.8 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 5.9 37.3 6.1 37.8 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 6.9 37.3 7.1 37.8 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 7.9 37.3 8.1 37.8 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 8.9 37.3 9.1 37.8 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 9.9 37.3 10.1 37.8 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 10.9 37.3 11.1 37.8 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 11.9 37.3 12.1 37.8 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 4.92 0 8.2 37.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 24.6 0 27.88 37.8 ;
    END
  END VSS
END prd_rx

MACRO delay_log
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN A_DIN[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 5 0 5.26 0.26 ;
    END
  END A_DIN[0]
END delay_log

MACRO sg13g2_sdfrbp_1
  CLASS CORE ;
  SIZE 18.24 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbp_1

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1

END LIBRARY
