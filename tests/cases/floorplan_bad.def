VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_table_ram fakeram7_64x256 + PLACED ( 20000 20000 ) W ;
    - u_crowding_buffer BUFx2_ASAP7_75t_L + PLACED ( 18900 30000 ) N ;
    - u_stage_reg SDFHx1_ASAP7_75t_L + PLACED ( 100000 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 100000 149900 ) S ;
    - host_ch0_row[0] + NET host_ch0_row[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 50000 0 ) N ;
    - ret_out_valid + NET ret_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 75000 ) E ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 60000 ) E ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 50000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 40000 ) E ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( u_stage_reg CLK ) ;
    - scan_en ( PIN scan_en ) ( u_stage_reg SE ) ;
    - host_ch0_row[0] ( PIN host_ch0_row[0] ) ( u_stage_reg D ) ;
    - ret_out_valid ( PIN ret_out_valid ) ( u_stage_reg QN ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_crowding_buffer A ) ;
END NETS
END DESIGN
