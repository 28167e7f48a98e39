# ---------------------------------------------------------------
# sram_clocks.tcl : final SRAM clock leads and tile spread
# ---------------------------------------------------------------

source [file dirname [info script]]/clock_sinks.tcl

# A pin without a clock has no finite arrival
proc clocked_arrival {pin} {
    set value [arrival $pin]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "sram_clocks: [[$pin getInst] getName] has no clock arrival"
    }
    return $value
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
set rams [macro_clock_pins]
if {![llength $rams] || [llength $rams] != $macros} {
    error "sram_clocks: [llength $rams] clocked SRAM pins among $macros macros"
}
set flops [register_clock_pins]
if {![llength $flops]} {
    error "sram_clocks: no clocked flop"
}

set flop_times [lmap pin $flops {clocked_arrival $pin}]
set ram_times  [lmap pin $rams {clocked_arrival $pin}]
set all_times  [concat $flop_times $ram_times]
set spread [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]

set report [open $reports/${stage}_sram_clocks.txt w]
puts $report [format "%-40s %8s %8s" sram clock_ps lead_ps]
set misses 0
foreach pin $rams time $ram_times {
    set lead [macro_lead [$pin getInst]]
    set mark ""
    if {$lead < [lindex $macro_lead_band 0] || $lead > [lindex $macro_lead_band 1]} {
        set mark "  outside [join $macro_lead_band { to }] ps"
        incr misses
    }
    puts $report [format "%-40s %8.1f %8.1f%s" [[$pin getInst] getName] $time $lead $mark]
}
puts $report [format "flops %d, latest %.1f ps; SRAM clock pins %d, earliest %.1f ps" [llength $flops] \
    [tcl::mathfunc::max {*}$flop_times] [llength $rams] [tcl::mathfunc::min {*}$ram_times]]
puts $report [format "spread %.1f ps (at most %.1f)" $spread $macro_spread]
close $report
puts [format "sram_clocks: %d leads outside the band, spread %.1f ps" $misses $spread]

if {$misses || $spread > $macro_spread} {
    error [format "sram_clocks: %d SRAM leads outside the band, spread %.1f ps against %.1f" $misses $spread $macro_spread]
}
