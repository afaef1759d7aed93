# cells and taps fill 55.2% of the core, above the 54% bar; without the taps it would read 53.2%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilisation_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 5832 1080 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 540 1350 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 5832 1350 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 810 ) FS ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 810 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 918 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 1458 1080 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 648 1350 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 756 1350 ) FS ;
    - decap_1 DECAPx1_ASAP7_75t_R + PLACED ( 972 1350 ) FS ;
END COMPONENTS
END DESIGN
