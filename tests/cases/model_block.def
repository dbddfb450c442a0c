VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN model_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20480 8192 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_root BUFx4_ASAP7_75t_L + PLACED ( 4968 1080 ) N ;
    - u_in_buf BUFx2_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - u_launch DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1620 ) N ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 12960 1620 ) N ;
    - u_out_buf BUFx2_ASAP7_75t_R + PLACED ( 17280 1620 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + FIXED ( 4980 0 ) N ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 84 12 ) + FIXED ( 0 1731 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -84 -12 ) ( 0 12 ) + FIXED ( 20480 1731 ) N ;
END PINS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( u_root A ) ;
    - clk_tree ( u_root Y ) ( u_capture CLK ) ( u_launch CLK ) ;
    - a_in ( PIN a_in ) ( u_in_buf A ) ;
    - a_buf ( u_in_buf Y ) ( u_capture D ) ;
    - mid ( u_capture QN ) ( u_launch D ) ;
    - launch_q ( u_launch QN ) ( u_logic A ) ;
    - out_d ( u_logic Y ) ( u_out_buf A ) ;
    - q_out ( u_out_buf Y ) ( PIN q_out ) ;
END NETS
END DESIGN
