# ---------------------------------------------------------------
# global_place.tcl : first global placement of the spine
# ---------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

load_stage 3_scan_swap

global_placement -timing_driven -density $place_density

# Spare groups on legal sites, fixed before the rest is legalized
source [file dirname [info script]]/../common/spares.tcl

save_stage 4_global_place
