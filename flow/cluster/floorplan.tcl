# ---------------------------------------------------------------
# floorplan.tcl : cluster outline, tiles, spine, keep-out and pins
# ---------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

# ===============================================================
# Outline
# ===============================================================

set tile        [$db findMaster $tile_master]
set tile_width  [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]

set pair_h      [expr {2 * $row_h}]
set core_width  [expr {ceil((2 * $tile_width + $spine_width) / $site_w) * $site_w}]
set core_height [expr {ceil((2 * $tile_height + $channel) / $pair_h) * $pair_h}]
set die_width   [expr {$core_width + 2 * $core_space}]
set die_height  [expr {$core_height + 2 * $core_space}]
set aspect      [expr {$die_height / $die_width}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
if {$aspect > $max_aspect || 1.0 / $aspect > $max_aspect} {
    puts "floorplan: warning: aspect [format %.3f $aspect] is over $max_aspect"
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_west  $core_space
set core_east  [expr {$core_space + $core_width}]
set core_south $core_space
set core_north [expr {$core_space + $core_height}]
set spine_west [expr {$core_west + $tile_width}]
set spine_east [expr {$core_east - $tile_width}]
set spine_mid  [expr {($spine_west + $spine_east) / 2}]

# ===============================================================
# Tiles
# ===============================================================

# Tiles lie flush with the core's corners. Their y stays on the grid of the M4 and M6 tracks so that
# the tiles' pins and straps keep to the cluster's tracks.
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    if {![regexp $tile_pattern [$inst getName] -> row column]} {
        error "floorplan: tile [$inst getName] has no corner in its name"
    }
    if {$column eq "w"} {
        set x $core_west
        set orient R0
    } else {
        set x [expr {$core_east - $tile_width}]
        set orient MY
    }
    if {$row eq "s"} {
        set y [expr {ceil($core_south / $tile_grid) * $tile_grid}]
    } else {
        set y [expr {floor(($core_north - $tile_height) / $tile_grid) * $tile_grid}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 4} {
    error "floorplan: found $placed tiles, not 4"
}

# ===============================================================
# Keep-out
# ===============================================================

lassign $keepout_size keepout_w keepout_h
set keepout_x [expr {$spine_mid - $keepout_west - $keepout_w / 2}]
set keepout_y [expr {$keepout_rise * $die_height - $keepout_h / 2}]
set box [list [dbu $keepout_x] [dbu $keepout_y] [dbu [expr {$keepout_x + $keepout_w}]] [dbu [expr {$keepout_y + $keepout_h}]]]
odb::dbBlockage_create $block {*}$box
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$box
}
puts [format "floorplan: keep-out %.2f %.2f %.2f %.2f" $keepout_x $keepout_y [expr {$keepout_x + $keepout_w}] [expr {$keepout_y + $keepout_h}]]

# Rows stop short of the keep-out by the halo, so that no tap or filler lands inside it
set halo [dbu $tile_halo]
lassign $box west south east north
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $south - $halo || [$row_box yMin] >= $north + $halo} continue
    if {[$row_box xMax] <= $west - $halo || [$row_box xMin] >= $east + $halo} continue
    set row_site  [$row getSite]
    set step      [$row_site getWidth]
    set row_name  [$row getName]
    set row_west  [$row_box xMin]
    set row_east  [$row_box xMax]
    set row_y     [$row_box yMin]
    set row_orient [$row getOrient]
    odb::dbRow_destroy $row
    set count [expr {($west - $halo - $row_west) / $step}]
    if {$count > 0} {
        odb::dbRow_create $block ${row_name}_west $row_site $row_west $row_y $row_orient HORIZONTAL $count $step
    }
    set first [expr {$row_west + (($east + $halo - $row_west + $step - 1) / $step) * $step}]
    set count [expr {($row_east - $first) / $step}]
    if {$count > 0} {
        odb::dbRow_create $block ${row_name}_east $row_site $first $row_y $row_orient HORIZONTAL $count $step
    }
}

# ===============================================================
# Pins
# ===============================================================

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Both edges keep their pins within the spine's span, clear of the tiles
set span_west [format %.2f [expr {$spine_west + 1}]]
set span_east [format %.2f [expr {$spine_east - 1}]]
set span      $span_west-$span_east
place_pin -pin_name $clock_port -layer [lindex $pin_layers 0] -location [list $spine_mid 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_like $south_pins] -region bottom:$span
set_io_pin_constraint -pin_names [ports_like $north_pins] -region top:$span
place_pins -hor_layers M4 -ver_layers $pin_layers -exclude left:* -exclude right:* \
    -exclude bottom:0-$span_west -exclude bottom:$span_east-[format %.2f $die_width] \
    -exclude top:0-$span_west -exclude top:$span_east-[format %.2f $die_width] \
    -min_distance 2 -min_distance_in_tracks

# ===============================================================
# Taps
# ===============================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

save_stage 1_floorplan
