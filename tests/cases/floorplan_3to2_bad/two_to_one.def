VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 197640 98820 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3441 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 1080 82080 FS DO 3441 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 1080 92610 FS DO 3441 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_bank\[0\].u_bank_rf.u_macro fakeregfile_32x46 + FIXED ( 70000 60000 ) N ;
    - g_ldq\[0\].u_ldq_rf.u_macro fakeregfile_64x64 + FIXED ( 120000 6000 ) FN ;
    - lane_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 64000 60000 ) N ;
    - lane_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
END COMPONENTS
PINS 4 ;
    - mreq_valid[0] + NET mreq_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 0 ) N ;
    - mrsp_valid[0] + NET mrsp_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 70000 94000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 40000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 42000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 65070 ) ( 186920 65070 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 30000 ) ( 186920 30000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( lane_q\[0\] SI ) + USE SIGNAL ;
    - chain_0 ( lane_q\[0\] QN ) ( lane_q\[1\] D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( lane_q\[1\] QN ) + USE SIGNAL ;
END NETS
END DESIGN
