# ---------------------------------------------------------------
# eco_skew.tcl : SRAM clock chains brought into the tile's skew
# ---------------------------------------------------------------

source flow/tile/settings.tcl

# The routed tile of the release at the slow corner, where the skew binds, with its own extraction
source flow/common/routed_session.tcl
open_routed $::env(START_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $::env(START_SPEF)

set stage   eco
set reports $results/reports
file mkdir $reports
set db      [ord::get_db]
set block   [ord::get_db_block]

source flow/common/clock_sinks.tcl

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ===============================================================
# Chains to the SRAM clock pins
# ===============================================================

# The earliest SRAM clock pin may lead the latest flop by this much (ps, SS). The tile's limit is 60;
# the rest covers the cluster's slew at the tile pin and the difference between extractions.
set skew_target 56.0

proc latest_flop {} {
    tcl::mathfunc::max {*}[lmap pin [register_clock_pins] {arrival $pin}]
}

# A chain buffer goes to the regular-Vt cell of the same drive. The cells of one drive share their
# layout but for the implant, so no wire or cell moves.
proc slower_cell {master} {
    regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R}
}

proc chain_of {pin} {
    set chain {}
    set buffer [tap_driver [$pin getNet]]
    while {[llength $chain] < 2 && $buffer ne "" && [string match *clock*_buffer_* [$buffer getName]]} {
        lappend chain $buffer
        set buffer [tap_driver [[$buffer findITerm A] getNet]]
    }
    return $chain
}

set latest [latest_flop]
set floor  [expr {$latest - $skew_target}]
puts [format "eco_skew: latest flop at %.1f ps, SRAM clock pins from %.1f ps" $latest $floor]

set swapped {}
foreach pin [macro_clock_pins] {
    set inst [$pin getInst]
    set before [arrival $pin]
    if {$before >= $floor} continue

    # The last stage first, since it moves the pin least
    foreach buffer [chain_of $pin] {
        set master [[$buffer getMaster] getName]
        set slower [slower_cell $master]
        if {$slower eq $master} continue
        $buffer setDoNotTouch 0
        $buffer swapMaster [$db findMaster $slower]
        $buffer setDoNotTouch 1
        lappend swapped [$buffer getName]
        puts [format "eco_skew: %s %s to %s" [$buffer getName] $master $slower]
        if {[arrival $pin] >= $floor} break
    }
    puts [format "eco_skew: %s clocked at %.1f ps, was %.1f, leads its launch by %.1f" \
        [$inst getName] [arrival $pin] $before [macro_lead $inst]]
}

# The chains hang off the tree's taps, so the flops should not have moved
set latest_after [latest_flop]
set earliest [tcl::mathfunc::min {*}[lmap pin [concat [register_clock_pins] [macro_clock_pins]] {arrival $pin}]]
set skew [expr {$latest_after - $earliest}]
puts [format "eco_skew: skew %.1f ps, latest flop %.1f ps" $skew $latest_after]
if {$skew > $skew_target} {
    error [format "eco_skew: skew %.1f ps stays above %.1f" $skew $skew_target]
}

# ===============================================================
# Changes against the start
# ===============================================================

# Only masters may change here; the other figures are counted so that the listing shows it
set figures [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 0]
dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        dict incr figures cells_removed
        continue
    }
    if {[lindex $start 0] ne [[$inst getMaster] getName]} {
        dict incr figures cells_resized
    }
    if {[lindex $start 1] ne [$inst getLocation]} {
        dict incr figures cells_moved
    }
}

dict set figures cells_added [expr {[llength [$block getInsts]] - [dict size $start_cells] + [dict get $figures cells_removed]}]

set changes [open $reports/${stage}_changes.txt w]
dict for {figure value} $figures {
    puts $changes [format "%-16s %6d" $figure $value]
}
puts $changes [format "%-16s %8.1f ps" skew_ss $skew]
close $changes

set listing [open $results/frozen_except.txt w]
puts $listing [join [lmap name [lsort $swapped] {list clock_tree $name}] \n]
close $listing

# ===============================================================
# Checks and final database
# ===============================================================

check_placement -verbose
if {[info exists ::env(WIRING_CHECK)] && $::env(WIRING_CHECK) ne ""} {
    set faults [{*}$::env(WIRING_CHECK)]
    if {$faults > 0} {
        error "eco_skew: the wiring has $faults faults"
    }
}
drt::check_drc -output_file $reports/final_drc.rpt

set stage final
save_stage final
write_verilog -remove_cells $physical_cells $results/final.v
write_sdc $results/final.sdc
extract_timing $results/final.spef
source flow/common/stage_reports.tcl
source flow/common/final_checks.tcl
