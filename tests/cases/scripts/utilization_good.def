# =====================================================================
# utilization_good.def : slice at 46% standard-cell utilization
# =====================================================================

VERSION 5.8 ;
DESIGN vsr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19980 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 62 ;
    - u_index_fifo fakeregfile_128x64 + FIXED ( 1000 1000 ) FN ;
    - u_logic_0 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 6750 ) N ;
    - u_logic_1 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 6750 ) N ;
    - u_logic_2 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 6750 ) N ;
    - u_logic_3 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 7020 ) N ;
    - u_logic_4 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 7020 ) N ;
    - u_logic_5 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 7020 ) N ;
    - u_logic_6 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 7290 ) N ;
    - u_logic_7 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 7290 ) N ;
    - u_logic_8 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 7290 ) N ;
    - u_logic_9 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 7560 ) N ;
    - u_logic_10 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 7560 ) N ;
    - u_logic_11 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 7560 ) N ;
    - u_logic_12 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 7830 ) N ;
    - u_logic_13 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 7830 ) N ;
    - u_logic_14 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 7830 ) N ;
    - u_logic_15 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 8100 ) N ;
    - u_logic_16 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 8100 ) N ;
    - u_logic_17 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 8100 ) N ;
    - u_logic_18 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 8370 ) N ;
    - u_logic_19 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 8370 ) N ;
    - u_logic_20 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 8370 ) N ;
    - u_logic_21 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 8640 ) N ;
    - u_logic_22 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 8640 ) N ;
    - u_logic_23 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 8640 ) N ;
    - u_logic_24 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 8910 ) N ;
    - u_logic_25 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 8910 ) N ;
    - u_logic_26 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 8910 ) N ;
    - u_logic_27 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 9180 ) N ;
    - u_logic_28 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 9180 ) N ;
    - u_logic_29 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 9180 ) N ;
    - u_logic_30 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 9450 ) N ;
    - u_logic_31 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 9450 ) N ;
    - u_logic_32 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 9450 ) N ;
    - u_logic_33 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 9720 ) N ;
    - u_logic_34 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 9720 ) N ;
    - u_logic_35 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 9720 ) N ;
    - u_logic_36 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 9990 ) N ;
    - u_logic_37 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 9990 ) N ;
    - u_logic_38 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 9990 ) N ;
    - u_logic_39 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 10260 ) N ;
    - u_logic_40 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 10260 ) N ;
    - u_logic_41 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 10260 ) N ;
    - u_logic_42 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 10530 ) N ;
    - u_logic_43 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 10530 ) N ;
    - u_logic_44 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 10530 ) N ;
    - u_logic_45 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_logic_46 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 0 ) N ;
    - u_logic_47 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 0 ) N ;
    - u_logic_48 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
    - u_logic_49 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 270 ) N ;
    - u_logic_50 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 270 ) N ;
    - u_logic_51 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - u_logic_52 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 540 ) N ;
    - u_logic_53 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 540 ) N ;
    - u_logic_54 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 810 ) N ;
    - u_logic_55 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 810 ) N ;
    - u_logic_56 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 810 ) N ;
    - u_logic_57 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_logic_58 TESTLOGICx10_ASAP7_75t_L + PLACED ( 6400 1080 ) N ;
    - u_logic_59 TESTLOGICx10_ASAP7_75t_L + PLACED ( 11800 1080 ) N ;
    - u_logic_60 TESTLOGICx10_ASAP7_75t_L + PLACED ( 1000 1350 ) N ;
END COMPONENTS
END DESIGN
