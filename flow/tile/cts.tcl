# ---------------------------------------------------------------
# cts.tcl : tile clock tree, SRAM clock lead and timing repair
# ---------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clock_sinks.tcl

load_stage 6_place $repair_corners
use_extraction_rules

set db    [ord::get_db]
set block [ord::get_db_block]

# Every port that switches gets a buffer of its own, as sign-off asks, and hold repair can then pad
# the paths that enter at a port
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# ===============================================================
# Register tree
# ===============================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the flops.
# Their clock pins are taken off before the tree and hung on the register tree after it.
set rams {}
foreach pin [macro_clock_pins] {
    lappend rams [$pin getInst]
    $pin disconnect
}
puts "cts: [llength $rams] SRAM clock pins taken off the tree"

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] {*}$tree_options

set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# ===============================================================
# SRAM clock pins
# ===============================================================

# The SRAMs hang on a root of their own beside the tree's root, so that the register tree carries one
# more pin and nothing else. Each SRAM gets a chain of buffers from there, tried and sized until it
# leads the registers that launch into it.
set port_net [[$block findBTerm $clock_port] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
    }
}
set ram_root [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] ram_clock_root_buffer]
set ram_net  [odb::dbNet_create $block ram_clock_root]
[$ram_root findITerm A] connect $port_net
[$ram_root findITerm Y] connect $ram_net
$ram_root setLocation {*}[$root getLocation]
$ram_root setPlacementStatus PLACED

set hung {}
foreach ram $rams {
    dict set hung $ram [list ram_clock_[dict size $hung] {}]
}

# Rounds after the first mend the leads that later chains moved
foreach round {1 2 3} {
    dict for {ram entry} $hung {
        lassign $entry name chain
        set clock_pin [$ram findITerm clk]
        if {$round > 1} {
            set lead [macro_lead $ram]
            if {$lead >= [lindex $macro_lead_band 0] && $lead <= [lindex $macro_lead_band 1]} continue
            unhang_chain $clock_pin $chain
        }
        lassign [tune_chain $clock_pin $name [list $ram_net] $ram_chains [list macro_lead $ram] $macro_lead] chain tap cells lead
        dict set hung $ram [list $name $chain]
        puts [format "cts: round %d, %s leads its launching registers by %.1f ps (%s)" \
            $round [$ram getName] $lead [join $cells " and "]]
    }
}
set chain_cells [list [$ram_root getName]]
dict for {ram entry} $hung {
    foreach inst [lindex $entry 1] {
        lappend chain_cells [$inst getName]
    }
}
set_dont_touch [get_cells $chain_cells]
detailed_placement
estimate_parasitics -placement

# ===============================================================
# Timing repair
# ===============================================================

# Setup at SS without SLVT first, then a few cells at a time with it; hold at FF with the kit's
# delay cells, by the SDC's OCV derates.
repair_design
bar_cells $slvt_use
repair_timing -setup
free_cells $slvt_use
repair_timing -setup {*}$final_repair
repair_hold -hold_margin $hold_margin

buffer_bare_ports
detailed_placement
check_placement

set stage 7_cts
save_stage $stage

source [file dirname [info script]]/../common/stage_reports.tcl
