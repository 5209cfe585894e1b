VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plog_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - st_valid + NET st_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - st_valid ( PIN st_valid ) ( u_a A ) + USE SIGNAL
      + ROUTED M2 ( 0 1080 ) ( 1000 * ) ;
    - routed_net ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 3000 * ) ;
    - open_net ( u_b Y ) ( u_c A ) + USE SIGNAL ;
END NETS
END DESIGN
