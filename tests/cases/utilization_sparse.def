VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 N DO 900 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - inverter INVx2_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 2160 540 ) FS ;
    - flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 810 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - a ( PIN a ) ( inverter A ) ;
END NETS
END DESIGN
