# ---------------------------------------------------------------
# floorplan_bad_tile.def : tile that the floorplan check must refuse
# ---------------------------------------------------------------
# The macro stands at R180, scan_in[0] sits on the north edge, clk is off the middle of the east
# edge, and chain 0 breaks after its first flop.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN npe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - gen_lane\[0\].u_lane.u_ring0.u_macro fakeram_256x128 + FIRM ( 2000 2000 ) S ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 32000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 60000 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 100000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 60000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
