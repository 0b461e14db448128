VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - low_0 NAND2xp5_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - low_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - low_2 NAND2xp5_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - low_3 NAND2xp5_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - regular_0 BUFx2_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 3240 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 5000 3240 ) N ;
END COMPONENTS
END DESIGN
