# Cut by tests/cases/floorplan_rf64_bad/cut_placed.py from the
# one-register-file derivative's placed DEF (make rf64-place): its die,
# bottom and top rows, macros and keep-out blockages, with
# g_bank[3].u_bank_rf.u_macro a fakeregfile_32x46 at the same origin.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209520 104760 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3840 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 1080 103410 FS DO 3840 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - g_bank\[0\].u_bank_rf.u_macro fakeregfile_64x64 + FIXED ( 1728 62640 ) FN ;
    - g_bank\[1\].u_bank_rf.u_macro fakeregfile_64x64 + FIXED ( 18576 62640 ) FN ;
    - g_bank\[2\].u_bank_rf.u_macro fakeregfile_64x64 + FIXED ( 34992 62640 ) FN ;
    - g_bank\[3\].u_bank_rf.u_macro fakeregfile_32x46 + FIXED ( 51408 62640 ) FN ;
    - g_bank\[4\].u_bank_rf.u_macro fakeregfile_64x64 + FIXED ( 140832 62640 ) N ;
    - g_bank\[5\].u_bank_rf.u_macro fakeregfile_64x64 + FIXED ( 157680 62640 ) N ;
    - g_bank\[6\].u_bank_rf.u_macro fakeregfile_64x64 + FIXED ( 174096 62640 ) N ;
    - g_bank\[7\].u_bank_rf.u_macro fakeregfile_64x64 + FIXED ( 190944 62640 ) N ;
    - g_ldq\[0\].u_ldq_rf.u_macro fakeregfile_64x64 + FIXED ( 146448 4320 ) N ;
    - g_ldq\[1\].u_ldq_rf.u_macro fakeregfile_64x64 + FIXED ( 162864 4320 ) N ;
    - g_ldq\[2\].u_ldq_rf.u_macro fakeregfile_64x64 + FIXED ( 178848 4320 ) N ;
    - g_ldq\[3\].u_ldq_rf.u_macro fakeregfile_64x64 + FIXED ( 195264 4320 ) N ;
    - g_sdq\[0\].u_sdq_rf.u_macro fakeregfile_64x64 + FIXED ( 17280 4320 ) FN ;
    - g_sdq\[1\].u_sdq_rf.u_macro fakeregfile_64x64 + FIXED ( 51840 4320 ) FN ;
END COMPONENTS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 68840 65760 ) ( 94840 85760 ) ;
    - LAYER M2 RECT ( 68840 65760 ) ( 94840 85760 ) ;
    - LAYER M3 RECT ( 68840 65760 ) ( 94840 85760 ) ;
    - LAYER M4 RECT ( 68840 65760 ) ( 94840 85760 ) ;
    - LAYER M5 RECT ( 68840 65760 ) ( 94840 85760 ) ;
    - LAYER M6 RECT ( 68840 65760 ) ( 94840 85760 ) ;
    - LAYER M7 RECT ( 68840 65760 ) ( 94840 85760 ) ;
    - PLACEMENT RECT ( 68840 65760 ) ( 94840 85760 ) ;
END BLOCKAGES
END DESIGN
