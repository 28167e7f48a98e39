# ---------------------------------------------------------------
# place_reports.tcl : timing, area, Vt and congestion after placement
# ---------------------------------------------------------------

set reports $results/reports
file mkdir $reports

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup_paths.rpt
report_worst_slack -max > $reports/place_wns.rpt
report_tns            > $reports/place_tns.rpt
report_design_area    > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Threshold-voltage share over standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
        incr cells
    }
}
set channel [open $reports/place_vt.rpt w]
dict for {flavour count} $counts {
    puts $channel [format "%-5s %8d %6.1f %%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $channel

# Congestion from a global route of the placed cells
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
