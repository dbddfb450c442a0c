VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_inv1 INVx2_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - u_nand1 NAND2xp5_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 3672 1080 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_buf1 BUFx4_ASAP7_75t_SL + PLACED ( 4968 1080 ) N ;
    - u_inv2 INVx3_ASAP7_75t_SL + PLACED ( 5616 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - u_fill0 FILLER_ASAP7_75t_SL + PLACED ( 6912 1080 ) N ;
    - u_fill1 FILLER_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - u_fill2 FILLER_ASAP7_75t_SL + PLACED ( 8208 1080 ) N ;
    - u_fill3 FILLERxp5_ASAP7_75t_SL + PLACED ( 8856 1080 ) N ;
    - u_decap0 DECAPx1_ASAP7_75t_SL + PLACED ( 9504 1080 ) N ;
END COMPONENTS
END DESIGN
