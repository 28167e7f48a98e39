# ---------------------------------------------------------------
# spares.tcl : spare cell groups after global placement
# ---------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# ===============================================================
# Groups
# ===============================================================

set spare_general {INVx2 4 AO32x1 4 NAND2x1 2 NOR2x1 2 AOI22x1 2 OAI22x1 1 XOR2xp5 1 BUFx4f 1 SDFHx1 2}
set spare_control {INVx2 4 AO32x1 4}
set spare_flavour _ASAP7_75t_R
set spare_tie     TIELOx1
set spare_tie_loads 14

# Rows of one group are kept this narrow, so that the group stays a cluster around its site
set spare_row_width 8.0
set spare_row_reach 6.0

proc spare_masters {kind} {
    set counts [dict create]
    foreach {cell count} $::spare_general {
        dict incr counts $cell $count
    }
    if {$kind eq "control"} {
        foreach {cell count} $::spare_control {
            dict incr counts $cell $count
        }
    }
    set masters {}
    dict for {cell count} $counts {
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $cell
        }
    }
    return $masters
}

# ===============================================================
# Sites by level
# ===============================================================

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Tile: control groups down the band along the spine (east) edge, two general groups in each lane's logic
proc tile_sites {} {
    lassign [core_box] x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    set sites {}
    for {set row 0} {$row < 8} {incr row} {
        lappend sites [list control [expr {$x1 - $::band_width / 2}] [expr {$y0 + (2 * $row + 1) * $height / 16}]]
    }

    set sums {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        if {![regexp {^gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
        lassign [$inst getLocation] x
        dict lappend sums $lane [microns $x]
    }
    foreach lane [lsort -integer [dict keys $sums]] {
        set x [expr {[tcl::mathop::+ {*}[dict get $sums $lane]] / [llength [dict get $sums $lane]]}]
        foreach share {0.25 0.75} {
            lappend sites [list general $x [expr {$y0 + $share * $height}]]
        }
    }
    return $sites
}

# Cluster: two columns either side of the spine's centre line, control groups north of the sensor
# keep-out, general groups over the rest
proc cluster_sites {} {
    lassign [core_box] x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    set die [[ord::get_db_block] getDieArea]
    set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
    set west $x0
    set east $x1
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[microns [$box xMax]] <= $middle} {
            set west [expr {max($west, [microns [$box xMax]])}]
        } else {
            set east [expr {min($east, [microns [$box xMin]])}]
        }
    }
    set spine [expr {($west + $east) / 2}]

    set keepout_top $y0
    foreach blockage [[ord::get_db_block] getBlockages] {
        set keepout_top [expr {max($keepout_top, [microns [[$blockage getBBox] yMax]])}]
    }
    if {$keepout_top <= $y0} {
        error "spares: the cluster has no keep-out"
    }

    set sites {}
    foreach offset {-15.0 15.0} {
        for {set row 0} {$row < 4} {incr row} {
            lappend sites [list control [expr {$spine + $offset}] \
                [expr {$keepout_top + ($row + 0.5) * ($y1 - $keepout_top) / 4}]]
        }
        for {set row 0} {$row < 6} {incr row} {
            lappend sites [list general [expr {$spine + $offset}] [expr {$y0 + (2 * $row + 1) * $height / 16}]]
        }
    }
    return $sites
}

# ===============================================================
# Legal spots
# ===============================================================

# Fixed cells, macros with their halos, and placement blockages, as boxes in DBU
proc spare_obstacles {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        set grow 0
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set grow [expr {max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        }
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}
}

# Rows nearest the site first; each cell takes the first free spot to the right of the last one. The
# spots are only planned here: a group that does not fit goes whole to the next place.
proc plan_group {insts x y} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($middle - [dbu $y])}]
        if {$distance <= [dbu $::spare_row_reach]} {
            lappend rows [list $distance $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]

    set pending $insts
    set spots {}
    set taken {}
    foreach entry $rows {
        if {![llength $pending]} break
        set row  [lindex $entry 1]
        set box  [$row getBBox]
        set site [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set start [expr {$origin + max(0, ([dbu [expr {$x - $::spare_row_width / 2}]] - $origin) / $site) * $site}]
        set limit [expr {min([$box xMax], [dbu [expr {$x + $::spare_row_width / 2}]])}]
        set blocking {}
        foreach obstacle $::spare_boxes {
            if {[overlaps $obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend blocking $obstacle
            }
        }
        set cursor $start
        while {[llength $pending]} {
            set inst  [lindex $pending 0]
            set width [[$inst getMaster] getWidth]
            set spot ""
            for {set left $cursor} {$left + $width <= $limit} {incr left $site} {
                set clear 1
                foreach obstacle $blocking {
                    if {[overlaps $obstacle $left [$box yMin] [expr {$left + $width}] [$box yMax]]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set spot $left
                    break
                }
            }
            if {$spot eq ""} break
            lappend spots [list $inst $row $spot [$box yMin]]
            lappend blocking [list $spot [$box yMin] [expr {$spot + $width}] [$box yMax]]
            set cursor [expr {$spot + $width}]
            set pending [lrange $pending 1 end]
        }
    }
    if {[llength $pending]} {
        return {}
    }
    return $spots
}

# The site first, then steps east and west of it along its row
proc place_group {insts x y} {
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
        set left [expr {$x + $step * $::spare_row_width}]
        set spots [plan_group $insts $left $y]
        if {![llength $spots]} continue
        foreach spot $spots {
            lassign $spot inst row spot_x spot_y
            $inst setOrient [$row getOrient]
            $inst setLocation $spot_x $spot_y
            $inst setPlacementStatus FIRM
            lappend ::spare_boxes [list $spot_x $spot_y [expr {$spot_x + [[$inst getMaster] getWidth]}] \
                [expr {$spot_y + [[$inst getMaster] getHeight]}]]
        }
        return $left
    }
    error "spares: no room for a group of [llength $insts] cells near ([format %.1f $x], [format %.1f $y])"
}

# ===============================================================
# Insertion
# ===============================================================

set sites [[string cat $::env(LEVEL) _sites]]
set ::spare_boxes [spare_obstacles]
set spare_insts {}
set tie_nets {}
set group 0
foreach site $sites {
    lassign $site kind x y
    set prefix [format spare_%02d $group]
    set cells {}
    set index 0
    foreach cell [spare_masters $kind] {
        set master [$db findMaster $cell$spare_flavour]
        if {$master eq "NULL"} {
            error "spares: no cell $cell$spare_flavour"
        }
        lappend cells [odb::dbInst_create $block $master ${prefix}_${cell}_$index]
        incr index
    }

    # Inputs tied low, a tie cell for each few inputs
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        set name ${prefix}_low_[llength $ties]
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie$spare_flavour] ${prefix}_tie_[llength $ties]]
        set net [odb::dbNet_create $block $name]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
        lappend tie_nets $name
    }

    set placed_x [place_group [concat $ties $cells] $x $y]
    lappend spare_insts {*}$ties {*}$cells
    puts [format "spares: group %d, %s, %d cells at (%.1f, %.1f), site (%.1f, %.1f)" $group $kind \
        [expr {[llength $ties] + [llength $cells]}] $placed_x $y $x $y]
    incr group
}
global_connect

# Repair may neither size nor remove a spare, nor buffer a tie net. Spare flops stay free of the mark,
# since the tree builder stops on a marked flop.
set marked {}
foreach inst $spare_insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        lappend marked [$inst getName]
    }
}
set_dont_touch [get_cells $marked]
set_dont_touch [get_nets $tie_nets]
puts "spares: [llength $spare_insts] cells in $group groups"
