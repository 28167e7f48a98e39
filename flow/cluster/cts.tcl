# ---------------------------------------------------------------
# cts.tcl : spine trunk, tile clock balance and timing repair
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

# The tiles' clock pins are hung on the trunk once the spine's trees stand
set tiles {}
foreach pin [macro_clock_pins] {
    lappend tiles [$pin getInst]
    $pin disconnect
}

# ===============================================================
# Trunk
# ===============================================================

# Spine and keep-out as the floorplan drew them
set core         [$block getCoreArea]
set spine_mid    [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set keepout_east [expr {$spine_mid - $keepout_west + [lindex $keepout_size 0] / 2}]
set trunk_x      [expr {$keepout_east + $trunk_gap}]

# Trunk points: the foot of the spine, each row's clock pin level, and enough between
proc tile_row {tile} {
    expr {[string match *_s? [$tile getName]] ? "south" : "north"}
}
set rows {}
foreach tile $tiles {
    set box [[$tile findITerm clk] getBBox]
    dict set rows [tile_row $tile] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set levels [list [expr {[microns [$core yMin]] + 1.0}] [dict get $rows south] [dict get $rows north]]
set points {}
foreach from [lrange $levels 0 end-1] to [lrange $levels 1 end] {
    set steps [expr {max(1, int(ceil(($to - $from) / $trunk_step)))}]
    for {set step 0} {$step < $steps} {incr step} {
        lappend points [expr {$from + $step * ($to - $from) / $steps}]
    }
}
lappend points [lindex $levels end]

set source [[$block findBTerm $clock_port] getNet]
set port_net $source
set trunk_cells {}
set taps {}
foreach y $points {
    set index  [llength $trunk_cells]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] clk_trunk_buffer_$index]
    set net    [odb::dbNet_create $block clk_trunk_$index]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [dbu $trunk_x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend trunk_cells [$buffer getName]
    foreach {row level} $rows {
        if {abs($y - $level) < 0.01} {
            dict set taps $row $net
        }
    }
    set source $net
}

# The trunk's long wires run at double width and spacing, which halves their resistance
create_ndr -name clock_trunk -width *2 -spacing *2
foreach index [lsearch -all $trunk_cells *] {
    assign_ndr -ndr clock_trunk -net clk_trunk_$index
}

# Each spine flop on clk goes to the branch of its row; the tree builder then buffers the branches
set middle [expr {([dict get $rows south] + [dict get $rows north]) / 2}]
dict for {row net} $taps {
    set branch [odb::dbNet_create $block clk_spine_$row]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] clk_spine_buffer_$row]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}[[tap_driver $net] getLocation]
    $buffer setPlacementStatus PLACED
    lappend trunk_cells [$buffer getName]
    dict set branches $row $branch
}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clk_trunk_buffer_* [$inst getName]]} continue
    set y [microns [lindex [$inst getLocation] 1]]
    $iterm disconnect
    $iterm connect [dict get $branches [expr {$y < $middle ? "south" : "north"}]]
}
detailed_placement

set pclk_net [[$block findBTerm $apb_clock_port] getNet]
clock_tree_synthesis -clk_nets [list [dict get $branches south] [dict get $branches north] $pclk_net] \
    -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] {*}$tree_options

set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# ===============================================================
# Tile clock balance
# ===============================================================

# The tiles publish their insertion to flops in their timing view, by the slew at their clock pin;
# the balance is planned with its value at the table's third slew (10 ps)
set insertion_table [block_insertion_table [format [lindex $extra_libs 0] ss]]
set insertion       [lindex $insertion_table 1 2]
puts [format "cts: the tiles publish %.1f ps of insertion" $insertion]

# Each row's spine flops must come late enough for its tiles' pins to be driven from the trunk, and
# both rows alike, so the spine branches are delayed to the later of the two
set earliest {}
dict for {row net} $taps {
    set trunk_time [arrival [[tap_driver $net] findITerm Y]]
    dict set earliest $row [expr {$trunk_time + $tile_chain_delay + $insertion}]
}
proc row_arrival {row} {
    set times {}
    foreach tile $::tiles {
        if {[tile_row $tile] eq $row} {
            lappend times {*}[launch_arrivals $tile]
        }
    }
    mean $times
}
set aim [tcl::mathfunc::max {*}[dict values $earliest] {*}[lmap row [dict keys $branches] {row_arrival $row}]]
dict for {row branch} $branches {
    set count 0
    while {[row_arrival $row] < $aim - $branch_tolerance && $count < $branch_delay_limit} {
        set driver [tap_driver $branch]
        insert_buffer -buffer_cell $branch_delay -net [$branch getName] -buffer_name clk_delay_$row \
            -net_name clk_delay_$row -location [lmap value [$driver getLocation] {microns $value}]
        estimate_parasitics -placement
        incr count
    }
    puts [format "cts: %s spine flops at %.1f ps after %d delay buffers" $row [row_arrival $row] $count]
}

# Each tile's pin hangs on the trunk, with a chain that brings its flops level with the spine's
set trunk_taps [clock_taps $clock_port]
set chain_cells {}
foreach tile $tiles {
    set pin    [$tile findITerm clk]
    set target [expr {[mean [launch_arrivals $tile]] - $insertion}]
    set near   [nearest_taps $trunk_taps $pin $target [array get tile_stage_delay] $tile_taps]
    if {![llength $near]} {
        error "cts: no tree net suits [$tile getName]"
    }
    lassign [tune_chain $pin [$tile getName]_clock $near $tile_chains [list macro_lead $tile] $macro_lead] chain tap cells lead
    puts [format "cts: %s flops lead the spine flops by %.1f ps (%s on %s)" \
        [$tile getName] $lead [join $cells " and "] [$tap getName]]
    foreach inst $chain {
        lappend chain_cells [$inst getName]
    }
}
set_dont_touch [get_cells [concat $trunk_cells $chain_cells]]
detailed_placement
estimate_parasitics -placement

# ===============================================================
# Timing repair
# ===============================================================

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
