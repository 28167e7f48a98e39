# ---------------------------------------------------------------
# eco.tcl : setup and hold repair on the routed database
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

set ::clock_tree_built 1
load_stage 9_route $repair_corners
use_extraction_rules

set stage   10_eco
set reports $results/reports
file mkdir $reports
set db      [ord::get_db]
set block   [ord::get_db_block]

read_spef $results/9_route.spef

# ===============================================================
# Cells and pins as routed
# ===============================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    lsort $pins
}

set routed_pins  {}
set routed_cells {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set routed_pins [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set routed_cells [$inst getName] [[$inst getMaster] getName]
    }
}

# The routes of what changes from here on follow at the end
global_route -start_incremental

# ===============================================================
# Clock touch-up
# ===============================================================

# The chains to macro clock pins were sized on estimates. On the extracted wires their last two
# buffers get the sizes that bring each lead back into its band.
set chain_sizes    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Repairs after the tree move registers away from their leaf buffers. A leaf whose slowest register
# edge passes this slew (ps, SS, where sign-off's 60 ps at the typical corner lies near 68) gets a
# stronger driver.
set leaf_slew      62
set leaf_sizes     {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

source [file dirname [info script]]/clock_sinks.tcl
if {[llength $extra_libs]} {
    set insertion_table [block_insertion_table [format [lindex $extra_libs 0] ss]]
}

proc sink_slew {driver} {
    set slews {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend slews [get_property [sta_pin $iterm] slew_max_rise]
        }
    }
    tcl::mathfunc::max {*}$slews
}

set leaves {}
foreach pin [register_clock_pins] {
    set driver [tap_driver [$pin getNet]]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        dict set leaves $driver 1
    }
}
foreach driver [dict keys $leaves] {
    if {[sink_slew $driver] <= $leaf_slew} continue
    foreach cell $leaf_sizes {
        $driver swapMaster [$db findMaster $cell]
        if {[sink_slew $driver] <= $leaf_slew} break
    }
    puts [format "eco: %s drives its registers at %.1f ps with %s" [$driver getName] [sink_slew $driver] [[$driver getMaster] getName]]
}

foreach pin [macro_clock_pins] {
    set last [tap_driver [$pin getNet]]
    if {$last eq "" || ![string match *clock*_buffer_* [$last getName]]} continue
    set stages [list $last]
    set before [tap_driver [[$last findITerm A] getNet]]
    if {$before ne "" && [string match *clock*_buffer_* [$before getName]]} {
        set stages [list $before $last]
    }
    set inst [$pin getInst]
    set lead [macro_lead $inst]
    if {$lead >= [lindex $macro_lead_band 0] && $lead <= [lindex $macro_lead_band 1]} continue
    unset_dont_touch [get_cells [lmap buffer $stages {$buffer getName}]]
    set best [list [expr {abs([macro_lead $inst] - $macro_lead)}] [lmap buffer $stages {[$buffer getMaster] getName}]]
    foreach first $chain_sizes {
        foreach second [expr {[llength $stages] > 1 ? $chain_sizes : [list {}]}] {
            set cells [lrange [list $first $second] 0 [expr {[llength $stages] - 1}]]
            foreach buffer $stages cell $cells {
                $buffer swapMaster [$db findMaster $cell]
            }
            set miss [expr {abs([macro_lead $inst] - $macro_lead)}]
            if {$miss < [lindex $best 0]} {
                set best [list $miss $cells]
            }
        }
    }
    foreach buffer $stages cell [lindex $best 1] {
        $buffer swapMaster [$db findMaster $cell]
    }
    set_dont_touch [get_cells [lmap buffer $stages {$buffer getName}]]
    puts [format "eco: %s leads by %.1f ps with %s" [$inst getName] [macro_lead $inst] [join [lindex $best 1] " and "]]
}

# ===============================================================
# Repair
# ===============================================================

repair_timing -setup {*}$final_repair
repair_hold -hold_margin $hold_margin

buffer_bare_ports

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1

save_stage $stage

extract_timing $results/$stage.spef
source [file dirname [info script]]/stage_reports.tcl
