VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 197640 98820 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3620 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3620 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 3620 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - lane_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
    - lane_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 12096 1080 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 20034 1350 ) FS ;
    - spare_g00_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20304 1350 ) FS ;
    - spare_g00_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 20304 1620 ) N ;
    - spare_g00_icg ICGx1_ASAP7_75t_R + PLACED ( 21924 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 98820 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 40000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 42000 ) E ;
    - eco_valid + NET eco_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 100000 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( lane_q\[0\] CLK ) ( lane_q\[1\] CLK ) ( spare_g00_flop0 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( lane_q\[0\] SI ) + USE SIGNAL ;
    - chain_0 ( lane_q\[0\] QN ) ( lane_q\[1\] SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( lane_q\[1\] QN ) + USE SIGNAL ;
    - eco_valid ( PIN eco_valid ) ( spare_g00_flop0 D ) + USE SIGNAL ;
    - eco_valid_q ( spare_g00_flop0 QN ) + USE SIGNAL ;
    - spare_g00_low ( spare_g00_tielo L ) ( spare_g00_flop0 SI ) ( spare_g00_flop0 SE )
      ( spare_g00_flop1 CLK ) ( spare_g00_flop1 D ) ( spare_g00_flop1 SI ) ( spare_g00_flop1 SE )
      ( spare_g00_icg CLK ) ( spare_g00_icg ENA ) ( spare_g00_icg SE ) + USE SIGNAL ;
END NETS
END DESIGN
