# =====================================================================
# views.lef : made-up cell and macro abstracts for check tests
# =====================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO TESTLOGICx10_ASAP7_75t_L
  CLASS CORE ;
  SIZE 5.400 BY 0.270 ;
END TESTLOGICx10_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
END SDFHx1_ASAP7_75t_L
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 4.000 BY 6.000 ;
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.024 1.024 ;
    END
  END rdata_out[0]
END fakeregfile_128x64
MACRO vsr_slice
  CLASS BLOCK ;
  SIZE 20.000 BY 10.800 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 19.976 5.000 20.000 5.024 ;
    END
  END scan_in[0]
END vsr_slice
END LIBRARY
