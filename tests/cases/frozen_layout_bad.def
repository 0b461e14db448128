VERSION 5.8 ;
DESIGN frozen_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 8640 8640 ) ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_b NAND2x2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_c BUFx4_ASAP7_75t_L + FIXED ( 3456 2160 ) FS ;
    - u_d INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 8640 0 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1100 ) ( 2180 * ) ;
    - n2 ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M2 ( 2200 1100 ) ( * 2200 )
      NEW M3 ( 2200 2200 ) ( 3476 * ) ;
END NETS
END DESIGN
