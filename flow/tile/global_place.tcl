# ---------------------------------------------------------------
# global_place.tcl : first global placement of the tile
# ---------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

load_stage 3_scan_swap

global_placement -timing_driven -density $place_density

save_stage 4_global_place
