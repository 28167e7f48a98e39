# ---------------------------------------------------------------
# final.tcl : fillers, layout checks and the final database
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

# The final reports and the SDC that goes with the layout are those of functional mode
set ::clock_tree_built 1
set ::scan_en_free     0
utl::teeStringBegin
load_stage 10_eco
set load_log [utl::teeStringEnd]

set stage   final
set reports $results/reports
set block   [ord::get_db_block]
file mkdir $reports

filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ===============================================================
# Checks
# ===============================================================

set illegal 0
if {[catch {check_placement -verbose -report_file_name $reports/${stage}_placement.rpt}]} {
    set channel [open $reports/${stage}_placement.rpt]
    set illegal [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
    close $channel
}

# The router's own wiring check, where the router has one (WIRING_CHECK from the make include)
if {[info exists ::env(WIRING_CHECK)] && $::env(WIRING_CHECK) ne ""} {
    set faults [{*}$::env(WIRING_CHECK)]
    puts "final: $faults wiring faults"
    if {$faults > 0} {
        error "final: the wiring has $faults faults"
    }
}

drt::check_drc -output_file $reports/${stage}_drc.rpt

# Counts for the flow's own check: constraints that match nothing, endpoints that nothing times,
# supply pins on no net and nets with pins to join but no wire
utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set unconstrained [expr {[regexp {(\d+) unconstrained} $setup_log -> count] ? $count : 0}]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found} $load_log]

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set channel [open $reports/${stage}_checks.txt w]
foreach {name count} [list unconstrained_endpoints $unconstrained unmatched_constraints $unmatched \
        illegal_instances $illegal unconnected_supply_pins $unconnected unrouted_nets $unrouted] {
    puts $channel [format "%-26s %6d" $name $count]
}
close $channel

# ===============================================================
# Database and views
# ===============================================================

save_stage final
write_verilog -remove_cells $physical_cells $results/final.v
write_sdc $results/final.sdc

extract_timing $results/$stage.spef
source [file dirname [info script]]/stage_reports.tcl

# Counts that CI holds to zero
source [file dirname [info script]]/final_checks.tcl
