# ---------------------------------------------------------------
# global_route.tcl : global route, repair on its wires, congestion
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

set ::clock_tree_built 1
load_stage 7_cts $repair_corners
use_extraction_rules

set stage   8_global_route
set reports $results/reports
file mkdir $reports

# The route must end without overflow, so congestion stops the stage here
global_route -congestion_report_file $reports/${stage}_congestion.rpt -verbose

# Repair on the routes' parasitics; the routes of the nets that change follow at the end
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup {*}$final_repair
repair_hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
check_placement

save_stage $stage

estimate_parasitics -global_routing
source [file dirname [info script]]/stage_reports.tcl
