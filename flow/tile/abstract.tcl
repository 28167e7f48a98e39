# ---------------------------------------------------------------
# abstract.tcl : tile LEF and one corner's timing view
# ---------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

# A driver on the inputs would count into every arc of the view, so the views are timed from a copy of
# the SDC without set_driving_cell, written at run time. scan_en is held as in sign-off.
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
set lines {}
set channel [open $sdc]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend lines $line
    }
}
close $channel
set sdc $results/abstract_$corner_tag.sdc
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel

set ::scan_en_free    0
set ::clock_tree_built [expr {$source ne "6_place"}]
load_stage $source

# Routed stages are extracted; earlier ones are estimated from the placement
if {$source in {9_route 10_eco final}} {
    extract_timing $results/abstract_$corner_tag.spef
    file delete $results/abstract_$corner_tag.spef
} else {
    estimate_parasitics -placement
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/npe_tile.lef
}
write_timing_model -library_name npe_tile_$corner_tag -cell_name npe_tile $results/npe_tile_$corner_tag.lib
