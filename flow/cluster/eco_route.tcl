# ---------------------------------------------------------------
# eco_route.tcl : wires of an ECO's gained pins, all else held
# ---------------------------------------------------------------

source flow/cluster/settings.tcl

# The router moves neighbours and clock trunks as it repairs, and takes no net as fixed. This
# session therefore routes only what the ECO adds: its new nets whole, and for each net of the
# start that gained pins, a branch from those pins to the kept pin nearest them. Every other net
# within 15 um of the change is special wiring that the router keeps clear of, and nets farther off
# lose their wires in this session alone. Only the routed wiring leaves it, spliced into the
# trimmed DEF.
read_lefs
read_def $results/eco_trimmed.def

set stage   eco
set reports $results/reports
file mkdir $reports
set block   [ord::get_db_block]

# ===============================================================
# Changed pins
# ===============================================================

set pins {}
set listing [open $results/eco_pins.tsv]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [split $line \t] net pin status x0 y0 x1 y1
    dict lappend pins $net [list $pin $status [list $x0 $y0 $x1 $y1]]
}
close $listing

proc pin_iterm {reference} {
    set split [string last / $reference]
    set inst  [[ord::get_db_block] findInst [string range $reference 0 [expr {$split - 1}]]]
    $inst findITerm [string range $reference [expr {$split + 1}] end]
}

proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# ===============================================================
# Held wiring
# ===============================================================

proc wire_near {wire window} {
    lassign $window x0 y0 x1 y1
    set itr   [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

proc hold_wire {net {skip ""}} {
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set itr   [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            set layer [$shape getTechLayer]
            set rect  [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$rect ne $skip} {
                odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    odb::dbWire_destroy $wire
}

# The segment of a net's wire on M2 or M3 nearest a point, as layer and box
proc nearest_segment {net x y} {
    set best ""
    set itr   [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M2 M3}} continue
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        if {$length < [dbu 0.2]} continue
        set dx [expr {max([$shape xMin] - $x, 0, $x - [$shape xMax])}]
        set dy [expr {max([$shape yMin] - $y, 0, $y - [$shape yMax])}]
        set reach [expr {$dx + $dy}]
        if {$best eq "" || $reach < $best_reach} {
            set best [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set best_reach $reach
        }
    }
    return $best
}

# The window: every changed pin, with a margin
set margin [dbu 15.0]
set boxes {}
dict for {net rows} $pins {
    foreach row $rows {
        lappend boxes [lindex $row 2]
    }
}
set window [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
                 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco_route: window [lmap value $window {format %.1f [microns $value]}] um"

# Nets to route: nets without wiring whole (new nets, and nets of the start that lie within the
# fix's layers). A net of the start that keeps wiring and gained pins keeps all of it: a branch net
# takes the gained pins and a pin on the segment of its wire on M2 or M3 nearest them, and is
# routed in its place. The start net's wire is held, less that segment, which the pin stands for.
set routed {}
set branches {}
dict for {name rows} $pins {
    set net    [$block findNet $name]
    set gained [lmap row $rows {expr {[lindex $row 1] eq "gained" ? $row : [continue]}}]
    if {[$net getWire] eq "NULL"} {
        # A tie net whose every spare input was taken keeps only its tie cell and needs no wire
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend routed $name
        }
        continue
    }
    if {![llength $gained]} continue

    set points [lmap row $gained {box_centre [lindex $row 2]}]
    set gx [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set gy [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set segment [nearest_segment $net $gx $gy]
    if {$segment eq ""} {
        error "eco_route: net $name has no segment on M2 or M3 to branch from"
    }
    hold_wire $net $segment
    $net setSpecial

    set branch [odb::dbNet_create $block eco_branch_$name]
    foreach row $gained {
        set iterm [pin_iterm [lindex $row 0]]
        $iterm disconnect
        $iterm connect $branch
    }
    set bterm [odb::dbBTerm_create $branch eco_branch_$name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    lassign $segment layer sx0 sy0 sx1 sy1
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $sx0 $sy0 $sx1 $sy1
    $bpin setPlacementStatus FIRM
    lappend routed eco_branch_$name
    lappend branches $name
}
set to_route [dict create]
foreach name $routed {
    dict set to_route $name 1
}

set held 0
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $to_route [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[wire_near $wire $window]} {
            hold_wire $net
            incr held
        } else {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    $net setSpecial
}
puts "eco_route: [llength $routed] nets to route, [llength $branches] of them branches of start nets;\
      $held nets held as special wiring, $cleared cleared for this session"

set listing [open $results/eco_routed.txt w]
puts $listing [join [lsort $routed] \n]
close $listing

# ===============================================================
# Routing
# ===============================================================

# The spares' pins and the changed pins are on M1, the spare columns stand beside the logic across
# the spine and the nets run along it, so M2 and M3 carry the fix (specification, section 8.4)
set eco_bottom M2
set eco_top    M3
set_routing_layers -signal $eco_bottom-$eco_top
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top \
    -output_drc $reports/eco_route_drc.rpt -verbose 1

write_def $results/eco_routed.def

# A branch meets its start net's wire where the block pin stands, and a start net's held wire lacks
# the segment under that pin, so the router reports spacing there between the two, which is one net
# once spliced. The router's report is kept, and the whole layout is checked after the splice.
