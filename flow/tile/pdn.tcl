# ---------------------------------------------------------------
# pdn.tcl : tile power grid with M6 straps as block pins
# ---------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

load_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 columns and M6 straps; the straps are the pins that the cluster's M7 lands on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Fakeram supplies are M4 bars across the macro; the M5 columns pass over them
define_pdn_grid -name fakerams -macro -cells {fakeram_256.*} -halo [list $macro_halo $macro_gap] -voltage_domains CORE
add_pdn_connect -grid fakerams -layers {M4 M5}

# The table macro is only 14.6 um wide, so the columns would cross its thin M4 bars up to a column
# pitch from their middle, and the bars' own resistance would set the macro's drop. Its own M5
# straps, a pair every 0.72 um, take the current off every bar within 0.36 um.
define_pdn_grid -name tables -macro -cells {fakeram7_.*} -halo [list $macro_halo $macro_gap] -voltage_domains CORE
add_pdn_stripe -grid tables -layer M5 -width $table_m5_width -spacing $table_m5_spacing -pitch $table_m5_pitch -offset $table_m5_offset
# The macro's layout is a black box in the GDS, so a via's M4 landing stands alone there. The kit's
# wide power via for a 0.216 um strap fills the whole 96 nm height of a bar, and the deck bars an M4
# shape whose height is an even multiple of its 24 nm minimum (M4.W.3). The plain via, two cuts in
# one row, lands 24 nm tall, as at the core's columns.
add_pdn_connect -grid tables -layers {M4 M5} -dont_use_vias {M5_M4widePWR.*} -max_columns 2
add_pdn_connect -grid tables -layers {M5 M6}

pdngen

save_stage 2_pdn
