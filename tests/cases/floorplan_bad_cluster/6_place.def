# ---------------------------------------------------------------
# 6_place.def : cluster whose east channel the floorplan check must refuse
# ---------------------------------------------------------------
# The west tiles leave a 10 um channel and the east tiles a 14 um one, over the 12 um limit. The
# case holds only the four tiles, so the keep-out, pin and chain checks fail as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN npe_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 449880 463280 ) ;
COMPONENTS 4 ;
    - u_tile_sw npe_tile + FIXED ( 1080 1080 ) N ;
    - u_tile_nw npe_tile + FIXED ( 1080 234640 ) N ;
    - u_tile_se npe_tile + FIXED ( 254940 1080 ) FN ;
    - u_tile_ne npe_tile + FIXED ( 254940 238640 ) FN ;
END COMPONENTS
END DESIGN
