VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_left INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_right INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
