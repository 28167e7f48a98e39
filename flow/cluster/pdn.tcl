# ---------------------------------------------------------------
# pdn.tcl : cluster power mesh and tile strap connections
# ---------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

load_stage 1_floorplan

set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===============================================================
# Core grid
# ===============================================================

# Straps on M8 and M9 are centred on the bumps' rows and columns: VDD on the first line, VSS half a pitch on
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_offset  [expr {[dict get $bump_first VDD] - $core_space}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Tiles: M7 crosses their M6 strap pins at a quarter of the core pitch. Each tile strap carries its
# share of the tile's current along M6 to the nearest M7, and few cluster signals cross a tile on M7.
define_pdn_grid -name tiles -macro -cells $tile_master -halo [list $tile_halo $tile_halo] -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing $tile_m7_spacing -pitch $tile_m7_pitch -offset $tile_m7_offset
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen

# ===============================================================
# Bump feed points
# ===============================================================

# Each bump feeds the M9 straps of its net that cross its pad, at the pad's centre row
proc strap_boxes {net_name layer_name} {
    set boxes {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $boxes
}

set die      [$block getDieArea]
set die_w    [microns [$die xMax]]
set die_h    [microns [$die yMax]]
set half_pad [expr {$bump_size / 2}]
set channel  [open $results/power_sources.toml w]
puts $channel "\[power\]"
foreach {net first} $bump_first {
    set points {}
    set straps [strap_boxes $net M9]
    for {set x $first} {$x + $half_pad <= $die_w} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first} {$y + $half_pad <= $die_h} {set y [expr {$y + $bump_pitch}]} {
            foreach box $straps {
                lassign $box x0 y0 x1 y1
                set centre [expr {($x0 + $x1) / 2}]
                if {$centre >= $x - $half_pad && $centre <= $x + $half_pad && $y >= $y0 && $y <= $y1} {
                    lappend points [format {["M9", %.3f, %.3f]} $centre $y]
                }
            }
        }
    }
    puts "pdn: $net fed at [llength $points] points"
    puts $channel "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $channel

save_stage 2_pdn
