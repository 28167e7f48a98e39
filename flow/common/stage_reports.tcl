# ---------------------------------------------------------------
# stage_reports.tcl : timing, area, Vt and hold cells after a stage
# ---------------------------------------------------------------

# Needs stage, the name of the database just saved, and parasitics of the session
set reports $results/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 10 -format end   > $reports/${stage}_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end   > $reports/${stage}_hold_ends.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $reports/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_clock_skew  > $reports/${stage}_skew.rpt
report_clock_latency > $reports/${stage}_latency.rpt
report_design_area > $reports/${stage}_area.rpt

source [file dirname [info script]]/clock_sinks.tcl
if {[llength $extra_libs] && ![info exists insertion_table]} {
    set insertion_table [block_insertion_table [format [lindex $extra_libs 0] ss]]
}
write_clock_report $reports/${stage}_clock.rpt

# Standard cells by threshold voltage, and the share of hold cells in their area. Hold cells are the
# kit's delay cells and the buffers that hold repair names hold*.
set counts     [dict create LVT 0 RVT 0 SLVT 0]
set cells      0
set cell_area  0.0
set hold_area  0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
    incr cells
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "%-22s %s" stage $stage]
foreach scene $session_corners {
    set only [expr {[llength $session_corners] > 1 ? [list -scene $scene] : {}}]
    puts $summary [format "%-22s %10.1f ps" "setup_wns_$scene" [worst_slack -max {*}$only]]
    puts $summary [format "%-22s %10.1f ps" "setup_tns_$scene" [total_negative_slack -max {*}$only]]
    puts $summary [format "%-22s %10.1f ps" "hold_wns_$scene"  [worst_slack -min {*}$only]]
    puts $summary [format "%-22s %10.1f ps" "hold_tns_$scene"  [total_negative_slack -min {*}$only]]
}
puts $summary [format "%-22s %10d" cells $cells]
puts $summary [format "%-22s %10.1f um2" cell_area $cell_area]
dict for {flavour count} $counts {
    puts $summary [format "%-22s %10.1f %%" "share_$flavour" [expr {100.0 * $count / max($cells, 1)}]]
}
puts $summary [format "%-22s %10d" hold_cells $hold_cells]
puts $summary [format "%-22s %10.2f %%" hold_area_share [expr {100.0 * $hold_area / max($cell_area, 1e-9)}]]
close $summary
