# ---------------------------------------------------------------
# abstract.tcl : tile LEF and one corner's timing view
# ---------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

# Views come from an SDC without drivers, one corner a session, with scan_en held as in sign-off
set ::timing_views 1
set ::scan_en_free 0
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_place"}]
load_stage $source

estimate_parasitics -placement
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/npe_tile.lef
}
write_timing_model -library_name npe_tile_$corner_tag -cell_name npe_tile $results/npe_tile_$corner_tag.lib
