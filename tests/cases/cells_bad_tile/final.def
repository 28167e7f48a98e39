# ---------------------------------------------------------------
# final.def : tile that the cell-mix check must refuse
# ---------------------------------------------------------------
# Hold cells take 17.7% of the standard-cell area (hold1, hold2 and the HB2 of rebuffer3) and half
# of the cells are SLVT. The register named hold1_ge, the tap and the filler do not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN npe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - gen_lane\[0\].u_lane.u_neuron.hold1_ge\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 2538 1080 ) FS ;
    - u_sum AO32x1_ASAP7_75t_SL + PLACED ( 3888 1080 ) FS ;
    - u_invert INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) FS ;
    - u_select NAND2xp5_ASAP7_75t_R + PLACED ( 4482 1080 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 4698 1080 ) FS ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 4914 1080 ) FS ;
    - rebuffer3 HB2xp67_ASAP7_75t_SL + PLACED ( 5184 1080 ) FS ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 5454 1080 ) FS ;
END COMPONENTS
END DESIGN
