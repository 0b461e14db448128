VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 264440 264690 ) ;
COMPONENTS 5 ;
    - u_slice_0 tcu_slice + FIXED ( 2000 0 ) N ;
    - u_slice_1 tcu_slice + FIXED ( 2000 138600 ) N ;
    - u_slice_2 tcu_slice + FIXED ( 144720 129600 ) FN ;
    - u_slice_3 tcu_slice + FIXED ( 144720 0 ) FN ;
    - stray INVx1_ASAP7_75t_L + PLACED ( 150000 127080 ) N ;
END COMPONENTS
END DESIGN
