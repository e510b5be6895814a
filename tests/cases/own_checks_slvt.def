VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cft ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_fast_1 INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - u_fast_2 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_fast_3 INVx1_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - u_fast_4 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_fast_5 INVx1_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - u_slow_0 INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_slow_1 INVx1_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
END COMPONENTS
END DESIGN
