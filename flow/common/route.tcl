# ---------------------------------------------------------------
# route.tcl : detailed routing on the global routes
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

set ::clock_tree_built 1
load_stage 8_global_route $repair_corners
use_extraction_rules

set stage   9_route
set reports $results/reports
file mkdir $reports

# Guides are kept in the database; a database without them is routed globally again first
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
        set guided 1
        break
    }
}
if {!$guided} {
    global_route
}

detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1

# The database is saved before extraction, which drops the router's patches
save_stage $stage

extract_timing $results/$stage.spef
source [file dirname [info script]]/stage_reports.tcl
