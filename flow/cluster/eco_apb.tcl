# ---------------------------------------------------------------
# eco_apb.tcl : APB access-phase ECO on the routed cluster
# ---------------------------------------------------------------

source flow/cluster/settings.tcl

# The routed cluster of the release, at the corners that its repairs time
set ::clock_tree_built 1
set ::session_corners  $repair_corners
read_db $::env(START_DB)
read_libraries $repair_corners
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
use_extraction_rules

set stage   eco
set reports $results/reports
file mkdir $reports
set db      [ord::get_db]
set block   [ord::get_db_block]

# ===============================================================
# The start as routed
# ===============================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
    }
    lsort $pins
}

remove_fillers

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# ===============================================================
# Edits
# ===============================================================

source $::env(EDITS)
global_connect

# A new cell starts at the mean place of the placed cells and pins that it shares nets with; cells
# that only meet other new cells follow in later rounds
proc net_neighbours {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
                lappend points [$neighbour getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    return $points
}

set placed  $start_cells
set waiting [lmap inst [$block getInsts] {expr {[dict exists $placed [$inst getName]] ? [continue] : $inst}}]
while {[llength $waiting]} {
    set later {}
    foreach inst $waiting {
        set points [net_neighbours $inst $placed]
        if {![llength $points]} {
            lappend later $inst
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {[llength $later] == [llength $waiting]} {
        error "eco_apb: [llength $later] new cells share no net with a placed cell or a pin"
    }
    set waiting $later
}

# ===============================================================
# Repair and legalization
# ===============================================================

# Every cell of the start stays where it is; repairs may resize it, and may add buffers
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_cell_moves {*}$final_repair
repair_hold -hold_margin $hold_margin -skip_cell_moves
detailed_placement
check_placement

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ===============================================================
# Routing
# ===============================================================

# Nets whose pins changed or moved lose their wires and are routed again
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}

global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1

# ===============================================================
# Changes against the start
# ===============================================================

set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
dict for {name data} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set changes [open $reports/${stage}_changes.txt w]
puts $changes [format "%-16s %6d" cells_added   $added]
puts $changes [format "%-16s %6d" cells_removed $removed]
puts $changes [format "%-16s %6d" cells_resized $resized]
puts $changes [format "%-16s %6d" cells_moved   $moved]
puts $changes [format "%-16s %6d" nets_rerouted [llength $rerouted]]
close $changes
puts "eco_apb: $added cells added, $removed removed, $resized resized, $moved moved, [llength $rerouted] nets rerouted"
if {$moved > 0} {
    error "eco_apb: $moved cells of the start moved"
}

# ===============================================================
# Final database
# ===============================================================

filler_placement $filler_cells
global_connect
check_placement -verbose
if {[info exists ::env(WIRING_CHECK)] && $::env(WIRING_CHECK) ne ""} {
    set faults [{*}$::env(WIRING_CHECK)]
    if {$faults > 0} {
        error "eco_apb: the wiring has $faults faults"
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
