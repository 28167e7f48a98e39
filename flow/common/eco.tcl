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

proc snapshot {} {
    set ::routed_pins  {}
    set ::routed_cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set ::routed_pins [$net getName] [net_pins $net]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set ::routed_cells [$inst getName] [[$inst getMaster] getName]
        }
    }
}

# Only new and resized cells move in legalization, and nets whose pins changed or moved lose their
# wires and are routed again
proc route_changes {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::routed_cells $name] && [dict get $::routed_cells $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::routed_pins $name] && [dict get $::routed_pins $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"

    global_route -end_incremental
    detailed_route -output_drc $::reports/${::stage}_drc.rpt -verbose 1
}

snapshot

# The routes of what changes from here on follow at the end
global_route -start_incremental

# ===============================================================
# Clock touch-up
# ===============================================================

# The chains to macro clock pins were sized on estimates. On the extracted wires their later buffers
# get the sizes and Vt that bring each SRAM into its clock range.
set chain_sizes {}
foreach flavour $chain_flavours {
    foreach size {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx12f} {
        lappend chain_sizes ${size}_ASAP7_75t_$flavour
    }
}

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

# In the tile every chain's first buffer sits on the root net that all chains share, so it keeps its
# cell there: a new one would move every other chain. The last two buffers of the rest are sized.
proc sizable_stages {pin} {
    set stages {}
    set driver [tap_driver [$pin getNet]]
    while {$driver ne "" && [string match *clock*_buffer_* [$driver getName]]} {
        set stages [linsert $stages 0 $driver]
        set driver [tap_driver [[$driver findITerm A] getNet]]
    }
    lrange [lrange $stages $::chain_fixed_first end] end-1 end
}

# Allowed clock arrival of a macro: its lead on its launching registers within a band, and in the tile
# no more than the spread limit before the latest flop
proc clock_range {inst latest band} {
    set pin    [$inst findITerm clk]
    set launch [expr {[mean [launch_arrivals $inst]] - [insertion_at $pin]}]
    set low  [expr {$launch - [lindex $band 1]}]
    if {[info exists ::macro_spread]} {
        set low [expr {max($low, $latest - $::macro_spread)}]
    }
    set high [expr {$launch - [lindex $band 0]}]
    list $low $high
}

proc latest_flop {} {
    tcl::mathfunc::max {*}[lmap pin [register_clock_pins] {arrival $pin}]
}

# Cells a chain buffer may take: any size of the list, or in a trim its own size at another Vt, which
# keeps its outline, pins and wires
proc chain_choices {buffer mode} {
    if {$mode eq "size"} {
        return $::chain_sizes
    }
    regsub {_ASAP7_75t_[A-Z]+$} [[$buffer getMaster] getName] {} size
    lmap flavour $::chain_trim_flavours {string cat $size _ASAP7_75t_ $flavour}
}

# Every macro clock into its range, in rounds, since a chain's change can move another. Each aims at
# the middle of the range that the inner aim band gives; with ACCEPT "inner" a chain is changed when it
# is outside that range, with "band" only when it is outside the plan's band itself.
proc fit_chains {mode accept} {
    set latest [latest_flop]
    set ranges {}
    set aims {}
    foreach pin [macro_clock_pins] {
        set inst [$pin getInst]
        lassign [clock_range $inst $latest $::macro_lead_band] low high
        if {$low > $high} {
            error [format "eco: no clock arrival of %s meets both bounds (%.1f to %.1f ps)" [$inst getName] $low $high]
        }
        lassign [clock_range $inst $latest $::macro_lead_aim] inner_low inner_high
        if {$inner_low <= $inner_high} {
            dict set aims $pin [expr {($inner_low + $inner_high) / 2}]
            if {$accept eq "inner"} {
                lassign [list $inner_low $inner_high] low high
            }
        } else {
            dict set aims $pin [expr {($low + $high) / 2}]
        }
        dict set ranges $pin [list $low $high]
        puts [format "eco: %s, %s may be clocked at %.1f to %.1f ps, now %.1f" $mode [$inst getName] $low $high \
            [arrival $pin]]
    }

    for {set round 1} {1} {incr round} {
        set outside {}
        dict for {pin range} $ranges {
            lassign $range low high
            set clock [arrival $pin]
            if {$clock < $low || $clock > $high} {
                lappend outside $pin
            }
        }
        puts "eco: $mode, round $round, [llength $outside] macro clocks outside their ranges"
        if {![llength $outside]} break
        if {$round > $::chain_rounds} {
            error "eco: macro clocks still outside their ranges after $::chain_rounds rounds"
        }
        foreach pin $outside {
            set inst [$pin getInst]
            set aim [dict get $aims $pin]
            set stages [sizable_stages $pin]
            if {![llength $stages]} {
                error "eco: the chain of [$inst getName] has no buffer after its first"
            }
            unset_dont_touch [get_cells [lmap buffer $stages {$buffer getName}]]
            set best [list [expr {abs([arrival $pin] - $aim)}] [lmap buffer $stages {[$buffer getMaster] getName}]]
            set first_choices  [chain_choices [lindex $stages 0] $mode]
            set second_choices [expr {[llength $stages] > 1 ? [chain_choices [lindex $stages 1] $mode] : [list {}]}]
            foreach first $first_choices {
                foreach second $second_choices {
                    set cells [lrange [list $first $second] 0 [expr {[llength $stages] - 1}]]
                    foreach buffer $stages cell $cells {
                        $buffer swapMaster [$::db findMaster $cell]
                    }
                    set miss [expr {abs([arrival $pin] - $aim)}]
                    if {$miss < [lindex $best 0]} {
                        set best [list $miss $cells]
                    }
                }
            }
            foreach buffer $stages cell [lindex $best 1] {
                $buffer swapMaster [$::db findMaster $cell]
            }
            set_dont_touch [get_cells [lmap buffer $stages {$buffer getName}]]
            puts [format "eco: %s, %s clocked at %.1f ps, leads by %.1f ps, with %s" $mode [$inst getName] \
                [arrival $pin] [macro_lead $inst] [join [lindex $best 1] " and "]]
        }
    }
}

if {[llength [macro_clock_pins]]} {
    fit_chains size inner
}

# ===============================================================
# Repair
# ===============================================================

repair_timing -setup {*}$final_repair
repair_hold -hold_margin $hold_margin

buffer_bare_ports

route_changes

save_stage $stage

extract_timing $results/$stage.spef

# The sizes above were chosen on the wires before rerouting, and the resized buffers moved and were
# routed again. On the new extraction each chain outside its band is trimmed by Vt alone, which needs
# no new wires. Where that cannot reach the band, the chain is sized again and its nets routed again.
if {[info exists chain_trim_flavours]} {
    for {set pass 1} {[catch {fit_chains trim band} miss]} {incr pass} {
        puts "eco: $miss"
        if {$pass > 2} {
            error "eco: the macro clocks stay outside their bands after $pass routing passes"
        }
        snapshot
        global_route -start_incremental
        fit_chains size band
        route_changes
        save_stage $stage
        extract_timing $results/$stage.spef
    }
    save_stage $stage
}
source [file dirname [info script]]/stage_reports.tcl
