# ---------------------------------------------------------------
# eco_final.tcl : checks and views of the spliced ECO layout
# ---------------------------------------------------------------

source flow/cluster/settings.tcl

# The spliced DEF holds every start cell in place, fillers included, so no step here adds or moves one
set ::clock_tree_built 1
set ::scan_en_free     0
set ::session_corners  [list $::corner]
read_lefs
read_def $results/eco_spliced.def
read_libraries
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set stage   final
set reports $results/reports
file mkdir $reports
set block   [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ===============================================================
# Checks
# ===============================================================

check_placement -verbose

# The router's own wiring check. A branch that the ECO cut off a net of the start stays as a stub on
# the layers above M3, which the fix leaves as they are; the check reports its ends as dead ends.
# Dead ends of those nets alone may stand.
set stubs {}
set listing [open $results/eco_trimmed.tsv]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [split $line \t] net way pieces removed
    if {$way eq "branch" && $removed > 0} {
        lappend stubs $net
    }
}
close $listing
# The listing names every fault (WIRING_LIST from the make include, and DEAD_END the form of a dead
# end in it, whose first group is the net)
sta::redirect_file_begin $reports/${stage}_wiring.rpt
set faults [{*}$::env(WIRING_LIST)]
sta::redirect_file_end
set dead_ends 0
set report [open $reports/${stage}_wiring.rpt]
while {[gets $report line] >= 0} {
    if {[regexp $::env(DEAD_END) $line -> net] && $net in $stubs} {
        incr dead_ends
    }
}
close $report
puts "eco_final: $faults wiring faults, $dead_ends of them stub ends of [llength $stubs] cut nets"
if {$faults != $dead_ends} {
    error "eco_final: the wiring has [expr {$faults - $dead_ends}] faults besides the stubs' ends"
}

drt::check_drc -output_file $reports/${stage}_drc.rpt
check_antennas -report_file $reports/${stage}_antennas.rpt

# ===============================================================
# Database and views
# ===============================================================

save_stage final
write_verilog -remove_cells $physical_cells $results/final.v
write_sdc $results/final.sdc

extract_timing $results/$stage.spef
source flow/common/stage_reports.tcl
source flow/common/final_checks.tcl
