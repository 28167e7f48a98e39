# ---------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

load_stage 4_global_place

set db    [ord::get_db]
set block [ord::get_db_block]

# ===============================================================
# Scan flops by clock domain
# ===============================================================

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set domains {}
set domain_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} continue
    if {[string match spare_* [$inst getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
        error "scan_stitch: no clock port behind [$inst getName]"
    }
    dict lappend domains "$port $edge" $inst
    dict set domain_of $inst "$port $edge"
}
dict for {domain insts} $domains {
    puts "scan_stitch: domain $domain has [llength $insts] scan flops"
}

# ===============================================================
# Chain order
# ===============================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_edge {name} {
    set box  [[ord::get_db_block] getDieArea]
    set pin  [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set pbox [$pin getBBox]
    set x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set y [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set gaps [dict create \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

# Flops are cut into bands along the pin edge, one band a chain. Each chain runs out from the pin edge
# along one half of its band and back along the other, so that both ends lie near the scan pins.
proc chain_orders {insts count edge} {
    set along  [expr {$edge in {east west} ? 1 : 0}]
    set across [expr {1 - $along}]
    set outward [expr {$edge in {east north} ? "-decreasing" : "-increasing"}]
    set homeward [expr {$edge in {east north} ? "-increasing" : "-decreasing"}]

    set points [lmap inst $insts { list $inst {*}[centre $inst] }]
    set points [lsort -integer -index [expr {1 + $along}] $points]
    set orders {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $points] / $count}]
        set last  [expr {($chain + 1) * [llength $points] / $count - 1}]
        set band  [lrange $points $first $last]
        set half  [expr {[llength $band] / 2}]
        set out   [lsort -integer $outward  -index [expr {1 + $across}] [lrange $band 0 [expr {$half - 1}]]]
        set back  [lsort -integer $homeward -index [expr {1 + $across}] [lrange $band $half end]]
        lappend orders [lmap point [concat $out $back] { lindex $point 0 }]
    }
    return $orders
}

# ===============================================================
# Stitching
# ===============================================================

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A tie cell that held the scan output low in the RTL gives way to the chain
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc place_near {inst anchor} {
    lassign [centre $anchor] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A DLLx1 on the launching clock holds the last bit of one domain for the first flop of the next
proc lockup {from} {
    set name "scan_lockup_[$from getName]"
    set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
    [$latch findITerm D] connect [output_net $from QN]
    place_near $latch $from
    return $latch
}

# Chains that share a domain share its flops out by location
set shares {}
foreach spec $scan_chains {
    lassign $spec index chain_domains
    foreach domain $chain_domains {
        if {![dict exists $domains $domain]} {
            error "scan_stitch: chain $index names domain '$domain', which has no scan flops"
        }
        dict lappend shares $domain $index
    }
}
dict for {domain insts} $domains {
    if {![dict exists $shares $domain]} {
        error "scan_stitch: no chain takes domain '$domain'"
    }
}
set chain_flops {}
dict for {domain indexes} $shares {
    set edge [port_edge "scan_in\[[lindex $indexes 0]\]"]
    set orders [chain_orders [dict get $domains $domain] [llength $indexes] $edge]
    foreach index $indexes order $orders {
        dict lappend chain_flops $index $order
    }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockups 0
foreach spec $scan_chains {
    lassign $spec index chain_domains
    set previous ""
    set source [port_net "scan_in\[$index\]"]
    foreach part [dict get $chain_flops $index] {
        foreach inst $part {
            if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
                set latch [lockup $previous]
                set source [output_net $latch Q]
                incr lockups
            }
            [$inst findITerm SI] connect $source
            set source [output_net $inst QN]
            set previous $inst
        }
    }

    set sink [port_net "scan_out\[$index\]"]
    free_output $sink
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $sink
    place_near $buffer $previous
    puts "scan_stitch: chain $index has [llength [concat {*}[dict get $chain_flops $index]]] flops"
}

global_connect
puts "scan_stitch: $lockups lockup latches"

save_stage 5_scan_stitch
