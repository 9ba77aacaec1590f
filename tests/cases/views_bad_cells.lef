# Bad hand-off views case: a buffer and a fill cell
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO views_bad_buf
  CLASS CORE ;
  SIZE 1.84 BY 2.72 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
  END VGND
END views_bad_buf

MACRO views_bad_fill
  CLASS CORE SPACER ;
  SIZE 0.46 BY 2.72 ;
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
  END VGND
END views_bad_fill

END LIBRARY
