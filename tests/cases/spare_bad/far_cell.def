VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 197640 98820 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3620 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 3620 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 3620 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 1080 97470 FS DO 3620 BY 1 STEP 54 0 ;
COMPONENTS 33 ;
    - g_bank\[0\].u_bank_rf.u_macro fakeregfile_32x46 + FIXED ( 2592 69120 ) FN ;
    - u_near0 INVx1_ASAP7_75t_R + PLACED ( 24030 39960 ) N ;
    - u_near1 BUFx2_ASAP7_75t_R + PLACED ( 30024 40230 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + PLACED ( 150012 1080 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 150012 1350 ) FS ;
    - spare_g00_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 18036 39960 ) N ;
    - spare_g00_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 18036 40230 ) FS ;
    - spare_g00_icg ICGx1_ASAP7_75t_R + PLACED ( 19440 39960 ) N ;
    - spare_g00_inv_r INVx1_ASAP7_75t_R + PLACED ( 19440 40230 ) FS ;
    - spare_g00_buf_r BUFx2_ASAP7_75t_R + PLACED ( 20466 39960 ) N ;
    - spare_g00_nand2_r NAND2x1_ASAP7_75t_R + PLACED ( 19656 40230 ) FS ;
    - spare_g00_nor2_r NOR2x1_ASAP7_75t_R + PLACED ( 20790 39960 ) N ;
    - spare_g00_aoi21_r AOI21x1_ASAP7_75t_R + PLACED ( 20034 40230 ) FS ;
    - spare_g00_oai21_r OAI21x1_ASAP7_75t_R + PLACED ( 21168 39960 ) N ;
    - spare_g00_ao22_r AO22x1_ASAP7_75t_R + PLACED ( 20520 40230 ) FS ;
    - spare_g00_inv_l INVx1_ASAP7_75t_L + PLACED ( 21654 39960 ) N ;
    - spare_g00_buf_l BUFx2_ASAP7_75t_L + PLACED ( 21060 40230 ) FS ;
    - spare_g00_nand2_l NAND2x1_ASAP7_75t_L + PLACED ( 21870 39960 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 21384 40230 ) FS ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 22248 39960 ) N ;
    - spare_g01_inv_r INVx1_ASAP7_75t_R + PLACED ( 38016 39960 ) N ;
    - spare_g01_buf_r BUFx2_ASAP7_75t_R + PLACED ( 38016 40230 ) FS ;
    - spare_g01_nand2_r NAND2x1_ASAP7_75t_R + PLACED ( 38232 39960 ) N ;
    - spare_g01_nor2_r NOR2x1_ASAP7_75t_R + PLACED ( 38340 40230 ) FS ;
    - spare_g01_aoi21_r AOI21x1_ASAP7_75t_R + PLACED ( 38610 39960 ) N ;
    - spare_g01_oai21_r OAI21x1_ASAP7_75t_R + PLACED ( 38718 40230 ) FS ;
    - spare_g01_ao22_r AO22x1_ASAP7_75t_R + PLACED ( 39096 39960 ) N ;
    - spare_g01_inv_l INVx1_ASAP7_75t_L + PLACED ( 39204 40230 ) FS ;
    - spare_g01_buf_l BUFx2_ASAP7_75t_L + PLACED ( 39636 39960 ) N ;
    - spare_g01_nand2_l NAND2x1_ASAP7_75t_L + PLACED ( 39420 40230 ) FS ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 39960 39960 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 39798 40230 ) FS ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 64880 59820 ) ( 90880 79820 ) ;
END BLOCKAGES
NETS 5 ;
    - spare_g00_low ( spare_g00_tielo L ) ( spare_g00_flop0 CLK ) ( spare_g00_flop0 D ) ( spare_g00_flop0 SE )
      ( spare_g00_flop0 SI ) ( spare_g00_flop1 CLK ) ( spare_g00_flop1 D ) ( spare_g00_flop1 SE )
      ( spare_g00_flop1 SI ) ( spare_g00_icg ENA ) ( spare_g00_icg SE ) ( spare_g00_icg CLK )
      ( spare_g00_inv_r A ) ( spare_g00_buf_r A ) ( spare_g00_nand2_r A ) ( spare_g00_nand2_r B )
      ( spare_g00_nor2_r A ) ( spare_g00_nor2_r B ) ( spare_g00_aoi21_r A1 ) ( spare_g00_aoi21_r A2 )
      ( spare_g00_aoi21_r B ) ( spare_g00_oai21_r A1 ) ( spare_g00_oai21_r A2 ) ( spare_g00_oai21_r B )
      ( spare_g00_ao22_r A1 ) ( spare_g00_ao22_r A2 ) ( spare_g00_ao22_r B1 ) ( spare_g00_ao22_r B2 ) + USE SIGNAL ;
    - spare_g00_high ( spare_g00_tiehi H ) ( spare_g00_inv_l A ) ( spare_g00_buf_l A ) ( spare_g00_nand2_l A )
      ( spare_g00_nand2_l B ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tielo L ) ( spare_g01_inv_r A ) ( spare_g01_buf_r A ) ( spare_g01_nand2_r A )
      ( spare_g01_nand2_r B ) ( spare_g01_nor2_r A ) ( spare_g01_nor2_r B ) ( spare_g01_aoi21_r A1 )
      ( spare_g01_aoi21_r A2 ) ( spare_g01_aoi21_r B ) ( spare_g01_oai21_r A1 ) ( spare_g01_oai21_r A2 )
      ( spare_g01_oai21_r B ) ( spare_g01_ao22_r A1 ) ( spare_g01_ao22_r A2 ) ( spare_g01_ao22_r B1 )
      ( spare_g01_ao22_r B2 ) + USE SIGNAL ;
    - spare_g01_high ( spare_g01_tiehi H ) ( spare_g01_inv_l A ) ( spare_g01_buf_l A ) ( spare_g01_nand2_l A )
      ( spare_g01_nand2_l B ) + USE SIGNAL ;
    - n_near ( u_near0 Y ) ( u_near1 A ) + USE SIGNAL ;
END NETS
END DESIGN
