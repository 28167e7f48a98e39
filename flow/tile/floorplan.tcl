# ---------------------------------------------------------------
# floorplan.tcl : tile outline, lane macro columns, pins and taps
# ---------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]

# ===============================================================
# Macros by lane
# ===============================================================

set lanes {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp $lane_pattern [$inst getName] -> lane]} {
        error "floorplan: macro [$inst getName] belongs to no lane"
    }
    dict lappend lanes $lane $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set lane_count [dict size $lanes]
puts "floorplan: $lane_count lanes, macro area [format %.0f $macro_area] um2"

# Each lane's macros in the order of lane_order, ring banks by name
proc lane_stack {insts} {
    set stack {}
    set sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
    foreach master $::lane_order {
        set index [lsearch -exact [lmap inst $sorted {[$inst getMaster] getName}] $master]
        if {$index < 0} {
            error "floorplan: lane lacks a $master"
        }
        lappend stack [lindex $sorted $index]
        set sorted [lreplace $sorted $index $index]
    }
    return $stack
}

set first_stack [lane_stack [dict get $lanes [lindex [dict keys $lanes] 0]]]
proc stack_size {columns} {
    set height 0.0
    set width  0.0
    foreach column $columns {
        lassign $column members
        set column_height [expr {$::macro_gap * ([llength $members] - 1)}]
        foreach member $members {
            set master [[lindex $::first_stack $member] getMaster]
            set column_height [expr {$column_height + [microns [$master getHeight]]}]
            set width [expr {max($width, [microns [$master getWidth]])}]
        }
        set height [expr {max($height, $column_height)}]
    }
    list $height $width
}

# ===============================================================
# Outline
# ===============================================================

# The lane stack sets the height, and the utilization target the width. Of the stacked and the folded
# lanes, the one whose cluster (two tiles a column either side of the spine) is nearer square stands.
set pair_h [expr {2 * $row_h}]
set best   {}
foreach columns [list $stacked_columns $folded_columns] {
    lassign [stack_size $columns] stack_height column_width
    set height [expr {ceil(($stack_height + 2 * $macro_gap) / $pair_h) * $pair_h}]
    set width  [expr {ceil(($cell_area + $macro_area) / $utilization / $height / $site_w) * $site_w}]
    set cluster_w [expr {2 * ($width + 2 * $core_space) + $spine_width}]
    set cluster_h [expr {2 * ($height + 2 * $core_space) + $channel}]
    set aspect [expr {max($cluster_w, $cluster_h) / min($cluster_w, $cluster_h)}]
    puts [format "floorplan: %d column(s) a lane give a core of %.3f x %.3f um and a cluster aspect of %.3f" \
        [llength $columns] $width $height $aspect]
    if {$best eq "" || $aspect < [lindex $best 0]} {
        set best [list $aspect $columns $height $width $column_width]
    }
}
lassign $best aspect columns core_height core_width column_width
if {$aspect > $max_aspect} {
    puts "floorplan: warning: no lane arrangement keeps the cluster aspect within $max_aspect"
}
set die_width   [expr {$core_width + 2 * $core_space}]
set die_height  [expr {$core_height + 2 * $core_space}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ===============================================================
# Lane columns
# ===============================================================

# Lanes sit side by side from the west edge. A column at MY has its pins on its east edge, one at R0
# on its west edge, and the lane's logic lies on that side.
proc place_column {insts west orient} {
    set width  0.0
    foreach inst $insts {
        set width [expr {max($width, [microns [[$inst getMaster] getWidth]])}]
    }
    set y [expr {$::core_space + $::macro_gap}]
    foreach inst $insts {
        set master [$inst getMaster]
        set x [expr {$orient eq "MY" ? $west + $width - [microns [$master getWidth]] : $west}]
        place_macro -macro_name [$inst getName] -location [list $x [snap $y 0.048]] -orientation $orient -exact
        set y [expr {$y + [microns [$master getHeight]] + $::macro_gap}]
    }

    # Keep-out over the column and a strip on its pin side
    set east [expr {$west + $width}]
    if {$orient eq "MY"} {
        set east [expr {$east + $::macro_halo}]
    } else {
        set west [expr {$west - $::macro_halo}]
    }
    odb::dbBlockage_create [ord::get_db_block] [dbu $west] [dbu $::core_space] \
        [dbu $east] [dbu [expr {$::core_space + $::core_height}]]
}

set lane_pitch [expr {($core_width - $band_width) / $lane_count}]
set lane_index 0
foreach lane [lsort -integer [dict keys $lanes]] {
    set stack [lane_stack [dict get $lanes $lane]]
    set lane_west [expr {$core_space + $lane_index * $lane_pitch}]
    foreach column $columns {
        lassign $column members orient
        if {$orient eq "MY"} {
            set west [snap $lane_west $site_w $core_space]
        } else {
            set west [snap [expr {$lane_west + $lane_pitch - $column_width - $macro_gap}] $site_w $core_space]
        }
        place_column [lmap member $members {lindex $stack $member}] $west $orient
    }
    incr lane_index
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ===============================================================
# Pins
# ===============================================================

place_pin -pin_name $clock_port -layer $pin_layer -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
place_pins -hor_layers $pin_layer -ver_layers M5 -exclude top:* -exclude bottom:* -exclude left:* \
    -min_distance 2 -min_distance_in_tracks

# ===============================================================
# Taps
# ===============================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_gap

save_stage 1_floorplan
