# Slice floorplan at 65.6% of cells and macros, against the planned 62%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plog_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2862 1080 ) N ;
END COMPONENTS
END DESIGN
