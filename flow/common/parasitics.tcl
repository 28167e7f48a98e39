# ---------------------------------------------------------------
# parasitics.tcl : one corner's SPEF and timing of the final layout
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

set ::clock_tree_built 1
set ::scan_en_free     0
load_stage final

set stage   final_$corner_tag
extract_timing $results/final_$corner_tag.spef

source [file dirname [info script]]/stage_reports.tcl
