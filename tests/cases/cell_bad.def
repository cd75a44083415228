VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crestone_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 100 STEP 54 270 ;
COMPONENTS 6 ;
- u_slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_rvt_0 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_lvt_0 BUFx2_ASAP7_75t_L
  + PLACED ( 4320 1080 ) N ;
- spare_00_bufx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
