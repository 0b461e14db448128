VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117720 126000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 497 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 43560 0 N DO 222 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - g_bank\[0\].u_detail_bank.u_macro fakeram_256x128 + FIXED ( 26840 0 ) FN ;
    - g_bank\[0\].u_summary_bank.u_macro fakeram_256x64 + FIXED ( 26840 84000 ) FN ;
    - g_bank\[1\].u_detail_bank.u_macro fakeram_256x128 + FIXED ( 55560 0 ) N ;
    - g_bank\[1\].u_summary_bank.u_macro fakeram_256x64 + FIXED ( 55560 84000 ) N ;
    - g_bank\[2\].u_detail_bank.u_macro fakeram_256x128 + FIXED ( 72280 0 ) N ;
    - g_bank\[2\].u_summary_bank.u_macro fakeram_256x64 + FIXED ( 72280 84000 ) FN ;
    - g_bank\[3\].u_detail_bank.u_macro fakeram_256x128 + FIXED ( 101000 0 ) N ;
    - g_bank\[3\].u_summary_bank.u_macro fakeram_256x64 + FIXED ( 101000 84000 ) N ;
    - chain_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - chain_b SDFHx1_ASAP7_75t_L + PLACED ( 43600 0 ) N ;
    - u_sync.first_stage SDFHx1_ASAP7_75t_L + PLACED ( 20000 0 ) N ;
    - left_plain DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -30 -16 ) ( 30 16 )
        + FIXED ( 117690 2000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -30 -12 ) ( 30 12 )
        + FIXED ( 117690 3000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -30 -16 ) ( 30 16 )
        + FIXED ( 117690 4000 ) N ;
    - scan_out[0] + NET net_sync + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -30 -16 ) ( 30 16 )
        + FIXED ( 117690 90000 ) N ;
    - src_valid[0] + NET src_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -30 -16 ) ( 30 16 )
        + FIXED ( 117690 5000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -30 -16 ) ( 30 16 )
        + FIXED ( 117690 6000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -144 ) ( 60 144 )
        + FIXED ( 500 144 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 117704 1041 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( chain_a CLK ) ( chain_b CLK ) ( u_sync.first_stage CLK ) ( left_plain CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain_a SE ) ( chain_b SE ) ( u_sync.first_stage SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - net_a ( chain_a QN ) ( chain_b SI ) + USE SIGNAL ;
    - net_b ( chain_b QN ) ( u_sync.first_stage SI ) ( left_plain D ) + USE SIGNAL ;
    - net_sync ( u_sync.first_stage QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
