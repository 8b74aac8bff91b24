# ----------------------------------------------------------------------------
# floorplan_bad_lane.def   Lane floorplan that breaks every target
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 78084 161460 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1426 BY 1 STEP 54 0 ;
ROW ROW_593 asap7sc7p5t 540 160650 FS DO 1426 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank0 fakeram_256x64 + FIXED ( 540 118920 ) N ;
    - u_bank1 fakeram_256x64 + FIXED ( 60824 118920 ) N ;
    - u_bank2 fakeram_256x64 + FIXED ( 540 76380 ) FN ;
    - u_bank3 fakeram_256x64 + PLACED ( 50000 40000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 21000 10000 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 10000 ) N ;
    - inside SDFHx1_ASAP7_75t_R + PLACED ( 5000 120000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 5000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 50000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 0 ) ( 12 100 ) + FIXED ( 30000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -100 0 ) ( 100 1000 ) + FIXED ( 10000 80000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M5 ( -60 0 ) ( 60 1000 ) + FIXED ( 12000 80000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M6 288 + SHAPE STRIPE ( 10000 0 ) ( 10000 161460 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M5 120 + SHAPE STRIPE ( 12000 0 ) ( 12000 161460 ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - n_a ( flop_a QN ) ( flop_b D ) ;
    - n_b ( flop_b QN ) ( PIN scan_out[0] ) ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ;
END NETS
END DESIGN
