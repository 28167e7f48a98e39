# ---------------------------------------------------------------
# place.tcl : placement with design and timing repair
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

load_stage 5_scan_stitch

# Chains and their output buffers join the placement
global_placement -incremental -timing_driven -density $place_density

# Slew, load and fan-out first, scan_en's tree among them
estimate_parasitics -placement
repair_design
detailed_placement

# Setup at the slow corner, with the SDC's 5 % derates as on-chip variation. The first pass may not
# choose SLVT, which a free repair spends on a third of the cells; the second mends what is left, a
# few cells at a time.
estimate_parasitics -placement
bar_cells $slvt_use
repair_timing -setup
free_cells $slvt_use
repair_timing -setup {*}$final_repair
detailed_placement
check_placement

save_stage 6_place

source [file dirname [info script]]/../common/place_reports.tcl
