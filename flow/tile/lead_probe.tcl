# ---------------------------------------------------------------
# lead_probe.tcl : SRAM clock leads of one tile stage
# ---------------------------------------------------------------

source flow/tile/settings.tcl

# PROBE_DB and PROBE_SPEF name the stage; PROBE_CORNERS lists the corners loaded, as the stage that
# sized the chains loaded them
set corners [split $::env(PROBE_CORNERS) ,]
set ::clock_tree_built 1
set ::scan_en_free     0
set ::session_corners  $corners
read_db $::env(PROBE_DB)
if {[llength $corners] > 1} {
    read_libraries $corners
} else {
    set ::corner [lindex $corners 0]
    read_libraries
}
read_constraints
read_spef $::env(PROBE_SPEF)

source flow/common/clock_sinks.tcl

set latest [tcl::mathfunc::max {*}[lmap pin [register_clock_pins] {arrival $pin}]]

# Per SRAM
set channel [open $::env(PROBE_OUT) w]
puts $channel [join {sram clock_ps launch_count launch_mean_ps lead_ps before_latest_ps root_ps chain} \t]
foreach pin [macro_clock_pins] {
    set inst [$pin getInst]
    set arrivals [launch_arrivals $inst]
    set chain {}
    set first {}
    set net [$pin getNet]
    for {set driver [tap_driver $net]} {$driver ne "" && [string match *clock*_buffer_* [$driver getName]]} \
        {set driver [tap_driver [[$driver findITerm A] getNet]]} {
        lassign [$driver getLocation] x y
        set chain [linsert $chain 0 "[$driver getName]:[[$driver getMaster] getName]@$x,$y"]
        set first $driver
    }
    set root [expr {$first eq "" ? 0.0 : [arrival [$first findITerm A]]}]
    puts $channel [join [list [$inst getName] [format %.1f [arrival $pin]] [llength $arrivals] \
        [format %.1f [mean $arrivals]] [format %.1f [macro_lead $inst]] \
        [format %.1f [expr {$latest - [arrival $pin]}]] [format %.1f $root] [join $chain " "]] \t]
}
puts $channel "latest_flop\t[format %.1f $latest]"
close $channel
