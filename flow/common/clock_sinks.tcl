# ---------------------------------------------------------------
# clock_sinks.tcl : clock sinks, their arrivals and the insertion report
# ---------------------------------------------------------------

# Register clock pins by cell name; clock gates are part of the tree, not sinks
proc register_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late rising arrival in ps, as the timer gives it with derates
proc arrival {iterm} {
    get_property [sta_pin $iterm] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Registers whose outputs reach the instance's data inputs through logic alone
proc launch_registers {inst {depth 8}} {
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set found {}
    set seen  {}
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[$master isBlock]} continue
                if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
                    dict set found $driver 1
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $found]
}

proc launch_arrivals {inst} {
    lmap register [launch_registers $inst] { arrival [$register findITerm CLK] }
}

# ===============================================================
# Leads of macro clock pins
# ===============================================================

# A hardened block publishes its insertion to flops as the late clock tree path of its timing view, a
# table over the slew at its clock pin: {slews values}
proc block_insertion_table {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "block_insertion_table: $lib_file publishes no insertion"
    }
    set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> slews
    list [split $slews ,] [split $values ,]
}

# Insertion behind a macro clock pin at its present slew; none for an SRAM
proc insertion_at {pin} {
    if {![info exists ::insertion_table] || [string match fakeram* [[[$pin getInst] getMaster] getName]]} {
        return 0.0
    }
    lassign $::insertion_table slews values
    set slew [get_property [sta_pin $pin] slew_max_rise]
    for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
    set x0 [lindex $slews [expr {$index - 1}]]
    set x1 [lindex $slews $index]
    set y0 [lindex $values [expr {$index - 1}]]
    set y1 [lindex $values $index]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# How far the flops behind a macro clock pin, or the SRAM itself, lead the registers that launch into it
proc macro_lead {inst} {
    set pin [$inst findITerm clk]
    expr {[mean [launch_arrivals $inst]] - [arrival $pin] - [insertion_at $pin]}
}

# ===============================================================
# Chains off the tree
# ===============================================================

proc tap_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The free-running clock nets from the port through the tree's buffers, short of any clock gate, with
# the late arrival at their drivers. Nets that feed clock gates are left out as taps, since more load
# there would delay every gated branch.
proc clock_taps {port} {
    set taps {}
    set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set driver [tap_driver $net]
            set gates  [lsearch -all -inline -glob [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] ICG*]
            if {![llength $gates]} {
                lappend taps [list $net [expr {$driver eq "" ? 0.0 : [arrival [$driver findITerm Y]]}]]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set frontier $next
    }
    return $taps
}

proc distance {inst iterm} {
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}
}

# Place of the cell on the net nearest the pin, and with_distance its distance alone
proc nearest_pin {net pin {with_distance 0}} {
    set best {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
        set gap [distance $inst $pin]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap {*}[$inst getLocation]]
        }
    }
    expr {$with_distance ? [lindex $best 0] : [lrange $best 1 2]}
}

# The count nearest taps whose drivers switch between the delays {min A max B} ahead of the target
proc nearest_taps {taps pin target delays count} {
    set near {}
    foreach entry $taps {
        lassign $entry net time
        if {$time < $target - [dict get $delays max] || $time > $target - [dict get $delays min]} continue
        lappend near [list [nearest_pin $net $pin 1] $net]
    }
    lmap entry [lrange [lsort -integer -index 0 $near] 0 [expr {$count - 1}]] {lindex $entry 1}
}

# A chain of buffers from the tap to the pin. The first stands beside the tap's pin nearest the target
# pin, so that the tree sees one more pin and little more wire, the last at the pin and the others
# evenly between.
proc hang_chain {pin name tap cells} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set source $tap
    set chain  {}
    lassign [nearest_pin $tap $pin] x y
    for {set stage 0} {$stage < [llength $cells]} {incr stage} {
        set inst [odb::dbInst_create $block [$db findMaster [lindex $cells $stage]] ${name}_buffer_$stage]
        [$inst findITerm A] connect $source
        set source [odb::dbNet_create $block ${name}_$stage]
        [$inst findITerm Y] connect $source
        set share [expr {$stage == 0 ? 0.0 : double($stage) / ([llength $cells] - 1)}]
        $inst setLocation [expr {round($x + $share * ([[$pin getBBox] xMin] - $x))}] \
            [expr {round($y + $share * ([[$pin getBBox] yMin] - $y))}]
        $inst setPlacementStatus PLACED
        lappend chain $inst
    }
    $pin connect $source
    return $chain
}

proc unhang_chain {pin chain} {
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    foreach inst $chain {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Every tap and chain in turn, timed by the command measure; the one nearest the aim stays
proc tune_chain {pin name taps chains measure aim} {
    set best {}
    foreach tap $taps {
        foreach cells $chains {
            set chain [hang_chain $pin $name $tap $cells]
            estimate_parasitics -placement
            set value [{*}$measure]
            set miss [expr {abs($value - $aim)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $tap $cells $value]
            }
            unhang_chain $pin $chain
        }
    }
    lassign $best miss tap cells value
    list [hang_chain $pin $name $tap $cells] $tap $cells $value
}

# ===============================================================
# Insertion report
# ===============================================================

# Late arrivals at the session's slow corner, in ps from the clock port, OCV derates included. A block's
# lead counts from the insertion that it publishes.
proc write_clock_report {file} {
    set channel [open $file w]
    set all {}
    puts $channel [format "%-24s %7s %8s %8s %8s" sinks count min mean max]
    set groups {}
    foreach pin [register_clock_pins] {
        dict lappend groups "registers [get_property [lindex [get_property [sta_pin $pin] clocks] 0] name]" $pin
    }
    dict set groups macros [macro_clock_pins]
    dict for {label pins} $groups {
        set times [lmap pin $pins { arrival $pin }]
        set times [lsearch -all -inline -not -exact $times ""]
        if {![llength $times]} continue
        if {$label eq "registers clk" || ($label eq "macros" && ![info exists ::insertion_table])} {
            lappend all {*}$times
        }
        puts $channel [format "%-24s %7d %8.1f %8.1f %8.1f" $label [llength $times] \
            [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    }
    if {[llength $all]} {
        puts $channel [format "%-24s %7s %8.1f" "spread of clk" "" \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }

    # Each macro against the registers that feed it
    puts $channel ""
    puts $channel [format "%-56s %8s %8s %8s" macro clock launch lead]
    foreach pin [macro_clock_pins] {
        set launch [launch_arrivals [$pin getInst]]
        if {![llength $launch]} continue
        puts $channel [format "%-56s %8.1f %8.1f %8.1f" [[$pin getInst] getName] [arrival $pin] [mean $launch] \
            [macro_lead [$pin getInst]]]
    }
    close $channel
}
