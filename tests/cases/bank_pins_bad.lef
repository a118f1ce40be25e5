VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cmt_bank
  FOREIGN cmt_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 146.07 BY 146.07 ;
  PIN issue_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END issue_credit
  PIN rsp_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  146 35.328 146.07 35.36 ;
    END
  END rsp_last
  PIN rsp_poison
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.986 35.52 146.07 35.544 ;
    END
  END rsp_poison
  PIN rsp_port[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  146 35.52 146.07 35.552 ;
    END
  END rsp_port[0]
  PIN rsp_port[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  146 35.712 146.07 35.744 ;
    END
  END rsp_port[1]
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  70.0 145.986 70.024 146.07 ;
    END
  END rsp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 142.233 144.99 142.521 ;
    END
  END VDD
END cmt_bank

END LIBRARY
