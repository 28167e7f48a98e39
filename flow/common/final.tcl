# ---------------------------------------------------------------
# final.tcl : fillers, layout checks and the final database
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

# The final reports and the SDC that goes with the layout are those of functional mode
set ::clock_tree_built 1
set ::scan_en_free     0
load_stage 10_eco

set stage   final
set reports $results/reports
file mkdir $reports

filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ===============================================================
# Checks
# ===============================================================

check_placement -verbose

# The router's own wiring check, where the router has one (WIRING_CHECK from the make include)
if {[info exists ::env(WIRING_CHECK)] && $::env(WIRING_CHECK) ne ""} {
    set faults [{*}$::env(WIRING_CHECK)]
    puts "final: $faults wiring faults"
    if {$faults > 0} {
        error "final: the wiring has $faults faults"
    }
}

drt::check_drc -output_file $reports/${stage}_drc.rpt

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

# The tile's SRAM clock leads and spread, on the extraction above
if {[info exists macro_spread]} {
    source [file dirname [info script]]/sram_clocks.tcl
}
