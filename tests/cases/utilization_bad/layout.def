VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 6480 ) ( 2160 6480 ) ( 2160 12960 ) ( 4320 12960 ) ( 4320 0 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2700 5940 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2700 6210 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2700 6480 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2700 6750 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2700 7020 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2700 7290 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2700 7560 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2700 7830 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2700 8100 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2700 8370 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2700 8640 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2700 8910 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2700 9180 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2700 9450 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2700 9720 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2700 9990 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2700 10260 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2700 10530 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2700 10800 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2700 11070 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2700 11340 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2700 11610 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2700 11880 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2700 12150 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 48 ;
    - r0 SDFHx4_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - r1 SDFHx4_ASAP7_75t_R + PLACED ( 2106 540 ) N ;
    - r2 SDFHx4_ASAP7_75t_R + PLACED ( 540 810 ) N ;
    - r3 SDFHx4_ASAP7_75t_R + PLACED ( 2106 810 ) N ;
    - r4 SDFHx4_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - r5 SDFHx4_ASAP7_75t_R + PLACED ( 2106 1080 ) N ;
    - r6 SDFHx4_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
    - r7 SDFHx4_ASAP7_75t_R + PLACED ( 2106 1350 ) N ;
    - r8 SDFHx4_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - r9 SDFHx4_ASAP7_75t_R + PLACED ( 2106 1620 ) N ;
    - r10 SDFHx4_ASAP7_75t_R + PLACED ( 540 1890 ) N ;
    - r11 SDFHx4_ASAP7_75t_R + PLACED ( 2106 1890 ) N ;
    - r12 SDFHx4_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - r13 SDFHx4_ASAP7_75t_R + PLACED ( 2106 2160 ) N ;
    - r14 SDFHx4_ASAP7_75t_R + PLACED ( 540 2430 ) N ;
    - r15 SDFHx4_ASAP7_75t_R + PLACED ( 2106 2430 ) N ;
    - r16 SDFHx4_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
    - r17 SDFHx4_ASAP7_75t_R + PLACED ( 2106 2700 ) N ;
    - r18 SDFHx4_ASAP7_75t_R + PLACED ( 540 2970 ) N ;
    - r19 SDFHx4_ASAP7_75t_R + PLACED ( 2106 2970 ) N ;
    - r20 SDFHx4_ASAP7_75t_R + PLACED ( 540 3240 ) N ;
    - r21 SDFHx4_ASAP7_75t_R + PLACED ( 2106 3240 ) N ;
    - r22 SDFHx4_ASAP7_75t_R + PLACED ( 540 3510 ) N ;
    - r23 SDFHx4_ASAP7_75t_R + PLACED ( 2106 3510 ) N ;
    - r24 SDFHx4_ASAP7_75t_R + PLACED ( 540 3780 ) N ;
    - r25 SDFHx4_ASAP7_75t_R + PLACED ( 2106 3780 ) N ;
    - r26 SDFHx4_ASAP7_75t_R + PLACED ( 540 4050 ) N ;
    - r27 SDFHx4_ASAP7_75t_R + PLACED ( 2106 4050 ) N ;
    - r28 SDFHx4_ASAP7_75t_R + PLACED ( 540 4320 ) N ;
    - r29 SDFHx4_ASAP7_75t_R + PLACED ( 2106 4320 ) N ;
    - r30 SDFHx4_ASAP7_75t_R + PLACED ( 540 4590 ) N ;
    - r31 SDFHx4_ASAP7_75t_R + PLACED ( 2106 4590 ) N ;
    - r32 SDFHx4_ASAP7_75t_R + PLACED ( 540 4860 ) N ;
    - r33 SDFHx4_ASAP7_75t_R + PLACED ( 2106 4860 ) N ;
    - r34 SDFHx4_ASAP7_75t_R + PLACED ( 540 5130 ) N ;
    - r35 SDFHx4_ASAP7_75t_R + PLACED ( 2106 5130 ) N ;
    - r36 SDFHx4_ASAP7_75t_R + PLACED ( 540 5400 ) N ;
    - r37 SDFHx4_ASAP7_75t_R + PLACED ( 2106 5400 ) N ;
    - r38 SDFHx4_ASAP7_75t_R + PLACED ( 540 5670 ) N ;
    - r39 SDFHx4_ASAP7_75t_R + PLACED ( 2106 5670 ) N ;
    - r40 SDFHx4_ASAP7_75t_R + PLACED ( 2700 5940 ) N ;
    - r41 SDFHx4_ASAP7_75t_R + PLACED ( 4266 5940 ) N ;
    - r42 SDFHx4_ASAP7_75t_R + PLACED ( 2700 6210 ) N ;
    - r43 SDFHx4_ASAP7_75t_R + PLACED ( 4266 6210 ) N ;
    - r44 SDFHx4_ASAP7_75t_R + PLACED ( 2700 6480 ) N ;
    - r45 SDFHx4_ASAP7_75t_R + PLACED ( 4266 6480 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 2700 6480 ) N ;
END COMPONENTS
END DESIGN
