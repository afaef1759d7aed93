# eight SLVT cells of 25 is 32.0%, the limit; the eight taps, fillers and decaps are not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_edge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 31080 ) ;
COMPONENTS 34 ;
    - u_macro fakeregfile_64x64 + FIXED ( 540 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 9720 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 9720 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 9828 540 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 9936 540 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 9828 810 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 10044 540 ) N ;
    - decap_1 DECAPx1_ASAP7_75t_R + PLACED ( 9936 810 ) FS ;
    - decap_2 DECAPx1_ASAP7_75t_R + PLACED ( 10152 810 ) FS ;
    - u_repair_0 INVx1_ASAP7_75t_SL + PLACED ( 10260 540 ) N ;
    - u_repair_1 NAND2x1_ASAP7_75t_SL + PLACED ( 10422 540 ) N ;
    - u_repair_2 BUFx2_ASAP7_75t_SL + PLACED ( 10746 540 ) N ;
    - u_repair_3 INVx1_ASAP7_75t_SL + PLACED ( 11016 540 ) N ;
    - u_repair_4 BUFx2_ASAP7_75t_SL + PLACED ( 11178 540 ) N ;
    - u_repair_5 NAND2x1_ASAP7_75t_SL + PLACED ( 11448 540 ) N ;
    - u_repair_6 INVx1_ASAP7_75t_SL + PLACED ( 11772 540 ) N ;
    - u_repair_7 BUFx2_ASAP7_75t_SL + PLACED ( 11934 540 ) N ;
    - u_logic_0 INVx1_ASAP7_75t_R + PLACED ( 10368 810 ) FS ;
    - u_logic_1 NAND2x1_ASAP7_75t_R + PLACED ( 10530 810 ) FS ;
    - u_logic_2 BUFx2_ASAP7_75t_R + PLACED ( 10854 810 ) FS ;
    - u_logic_3 INVx1_ASAP7_75t_R + PLACED ( 11124 810 ) FS ;
    - u_logic_4 NAND2x1_ASAP7_75t_R + PLACED ( 11286 810 ) FS ;
    - u_logic_5 BUFx2_ASAP7_75t_R + PLACED ( 11610 810 ) FS ;
    - u_logic_6 INVx1_ASAP7_75t_R + PLACED ( 11880 810 ) FS ;
    - u_logic_7 NAND2x1_ASAP7_75t_R + PLACED ( 12042 810 ) FS ;
    - u_logic_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - u_logic_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - u_logic_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - u_logic_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - u_logic_12 INVx1_ASAP7_75t_L + PLACED ( 9720 1350 ) FS ;
    - u_logic_13 NAND2x1_ASAP7_75t_L + PLACED ( 9882 1350 ) FS ;
    - u_logic_14 BUFx2_ASAP7_75t_L + PLACED ( 10206 1350 ) FS ;
    - u_logic_15 INVx1_ASAP7_75t_L + PLACED ( 10476 1350 ) FS ;
    - u_logic_16 NAND2x1_ASAP7_75t_L + PLACED ( 10638 1350 ) FS ;
END COMPONENTS
END DESIGN
