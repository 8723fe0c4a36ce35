# A floorplan that breaks the rules: one macro in R90, macros off the placement
# grid, a plain flip-flop placed in the keep-out, rows through the keep-out and
# pins on the wrong edges.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 236520 158760 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 156330 N DO 4300 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
    - u_fetch.g_wgt_value\[0\].u_wgt_value.u_macro fakeram_256x64 + FIXED ( 20000 100000 ) W ;
    - u_fetch.g_wgt_value\[1\].u_wgt_value.u_macro fakeram_256x64 + FIXED ( 70003 100000 ) N ;
    - u_fetch.u_act_mask.u_macro fakeram7_256x32 + FIXED ( 75000 2160 ) N ;
    - acc_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 220000 10260 ) N ;
END COMPONENTS

PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 100000 50 ) N ;
    - s_act_tdata[0] + NET s_act_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 50000 158710 ) N ;
    - s_act_tdata[1] + NET s_act_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + PLACED ( 50 20000 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 230000 50 ) N ;
END PINS

NETS 4 ;
    - core_clk ( PIN core_clk ) ( acc_q\[0\]$_DFF_P_ CLK ) ;
    - s_act_tdata[0] ( PIN s_act_tdata[0] ) ( acc_q\[0\]$_DFF_P_ D ) ;
    - s_act_tdata[1] ( PIN s_act_tdata[1] ) ;
    - cfg_req ( PIN cfg_req ) ;
END NETS

END DESIGN
