# ---------------------------------------------------------------
# flat_timing.tcl : one corner of the cluster timed flat with its tiles
# ---------------------------------------------------------------

# The tiles enter as their netlists and parasitics, never as their LEF or timing views
set extra_lefs    {}
set extra_libs    {}
set mesh_layer_rc {}
source [file dirname [info script]]/views.tcl

# MODE names the cluster's SDC, func or shift. The functional files keep the bare corner in their names.
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set design      npe_cluster
set sdc         flow/constraints/cluster_$mode.sdc
set tile_dir    $::env(TILE_DIR)
set cluster_dir $::env(CLUSTER_DIR)
set tiles       {u_tile_sw u_tile_se u_tile_nw u_tile_ne}
set stage       flat_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner_tag
if {![file exists $sdc]} {
    error "flat_timing: no constraints for mode $mode ($sdc)"
}
file mkdir $results

set_thread_count $threads

# ===============================================================
# Netlists and constraints
# ===============================================================

foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_verilog $tile_dir/final.v
read_verilog $cluster_dir/final.v
if {![link_design -no_black_boxes $design]} {
    error "flat_timing: $design has cells that no Liberty file holds"
}
foreach tile $tiles {
    if {![llength [get_cells -quiet $tile/*]]} {
        error "flat_timing: $tile has no cells, so the tile's netlist was not linked into it"
    }
}

# The mode behind the built trees. Functional mode holds scan_en at 0, as the final reports time it,
# and the shift SDC holds it at 1 whatever scan_en_free says.
set ::clock_tree_built 1
set ::scan_en_free     0
read_sdc $sdc
if {[llength [get_lib_cells -quiet */fakeram*]] != [llength $fakerams]} {
    error "flat_timing: the fakeram derates have no cells to act on"
}

# ===============================================================
# Parasitics
# ===============================================================

# The SPEF follows the SDC, since a load that is set after the SPEF is timed wrongly until it is read again.
# CLUSTER_SPEF names other parasitics for the cluster where a failing case needs them.
set cluster_spef [expr {[info exists ::env(CLUSTER_SPEF)] ? $::env(CLUSTER_SPEF) : "$cluster_dir/final_$corner_tag.spef"}]
read_spef $cluster_spef
foreach tile $tiles {
    read_spef -path $tile $tile_dir/final_$corner_tag.spef
}

# Drivers without parasitics, pins and input ports. Full and half adders leave carry and sum outputs
# that drive no pin, and those nets have no wire; only drivers with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: no annotation count in the report"
}
set unloaded    0
set unannotated {}
set listing     0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match Found* $name]} {
        set listing [expr {![string match *partially* $name]}]
        continue
    }
    if {!$listing || $name eq ""} continue
    set pin  [get_pins -quiet $name]
    set self 1
    if {![llength $pin]} {
        set pin  [get_ports -quiet $name]
        set self 0
    }
    if {![llength $pin]} continue
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > $self} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
if {$unloaded + [llength $unannotated] != $listed} {
    error "flat_timing: $listed unannotated drivers listed, $unloaded without load and [llength $unannotated] with one"
}
set channel [open $results/${stage}_unannotated.rpt w]
puts $channel [join $unannotated \n]
close $channel

# ===============================================================
# Port reference
# ===============================================================

proc region_of {name} {
    set top [lindex [split $name /] 0]
    expr {$top in $::tiles ? $top : "spine"}
}

# The spine's register nearest the mean of the midway clock arrivals at the spine's registers. Macros,
# latches and dividers are no sinks.
proc spine_reference {clock} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[region_of $name] ne "spine"} continue
        set cell [$pin instance]
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e20} continue
        lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
    }
    if {![llength $arrivals]} {
        error "flat_timing: no spine register is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    list [lindex $nearest 1] [lindex $nearest 2] $mean
}

# Port delays as the timer holds them, one line each: {command clock reference port line}. An
# asynchronous input, which a set_max_delay from the port bounds, keeps its plain delay.
proc port_delays {file} {
    write_sdc $file
    set channel [open $file]
    set lines [split [string map [list "\\\n" " "] [read $channel]] \n]
    close $channel
    set bounded {}
    foreach line $lines {
        if {[regexp {^set_max_delay .*-from (.*?)(?: -to |$)} $line -> from]} {
            lappend bounded {*}[regexp -all -inline -- {get_ports \{[^\}]+\}} $from]
        }
    }
    set bounded [lmap item $bounded {string range $item 11 end-1}]
    set form {^(set_\w+) .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
    set plain {^set_input_delay [-.0-9]+ -clock \[get_clocks \{\S+\}\]( -add_delay)? \[get_ports \{([^\}]+)\}\]$}
    set found {}
    foreach line $lines {
        if {[regexp $plain $line -> add port] && $port in $bounded} continue
        if {[regexp {^set_(?:input|output)_delay } $line] && ![regexp $form $line -> command clock pin port]} {
            error "flat_timing: port delay without a reference pin or in an unknown form: $line"
        }
        if {[info exists command]} {
            lappend found [list $command $clock $pin $port $line]
            unset command
        }
    }
    return $found
}

# The cluster alone sees the tiles as macros, so its port budgets count from a spine register. Flat, the
# SDC picks among the tiles' registers as well and lands on a tile's SRAM clock pin, well ahead of the
# spine's flops, so every port delay is set again against the spine's register. This follows the
# parasitics, since sign-off picks the register with its wires annotated. Each delay is set without
# -add_delay, so that it takes its own edge and bound off the delay of the old reference.
set delays [port_delays $results/${stage}_ports_sdc.sdc]
if {![llength $delays]} {
    error "flat_timing: the SDC sets no port delay"
}
set references {}
foreach delay $delays {
    lassign $delay command clock pin port line
    if {![dict exists $references $clock]} {
        dict set references $clock [list $pin {*}[spine_reference $clock]]
    }
    set spine_pin [lindex [dict get $references $clock] 1]
    eval [string map [list "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{$spine_pin\}\]" \
                          " -add_delay" ""] $line]
}

# Every port delay must now count from the spine's register of its clock, with none left over
set moved [port_delays $results/${stage}_ports_sdc.sdc]
if {[llength $moved] != [llength $delays]} {
    error "flat_timing: [llength $delays] port delays before the new reference and [llength $moved] after"
}
foreach delay $moved {
    lassign $delay command clock pin port
    if {$pin ne [lindex [dict get $references $clock] 1]} {
        error "flat_timing: $command on $port still counts from $pin"
    }
}
file delete $results/${stage}_ports_sdc.sdc

# ===============================================================
# Slack
# ===============================================================

report_checks -path_delay max -group_path_count 20 -format end > $results/${stage}_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/${stage}_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/${stage}_hold_paths.rpt

# Worst slack by the level that holds the endpoint, the spine or one of the tiles
set regions [concat spine $tiles]
foreach region $regions {
    set worst($region,max) ""
    set worst($region,min) ""
}
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set endpoints   [concat [all_registers -data_pins] [get_pins -of_objects $clock_gates -filter "name == ENA"] [all_outputs]]
foreach pin $endpoints {
    set region [region_of [get_full_name $pin]]
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || $slack > 1e20} continue
        if {$worst($region,$side) eq "" || $slack < $worst($region,$side)} {
            set worst($region,$side) $slack
        }
    }
}

# Worst slack of the paths that the options select, or empty where they select none
proc worst_path {side args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Paths between registers, macros and clock gates, and paths from or to a port
set internal_ends [concat [all_registers -data_pins] [get_pins -of_objects $clock_gates -filter "name == ENA"]]
foreach side {max min} {
    set internal($side) [worst_path $side -from [all_registers -clock_pins] -to $internal_ends]
    set inputs  [worst_path $side -from [all_inputs -no_clocks]]
    set outputs [worst_path $side -to [all_outputs]]
    set port_slacks [concat $inputs $outputs]
    if {$internal($side) eq "" || ![llength $port_slacks]} {
        error "flat_timing: no $side path between registers or from a port"
    }
    set ports($side) [tcl::mathfunc::min {*}$port_slacks]
}
foreach {side label} {max setup min hold} {
    report_checks -path_delay $side -from [all_registers -clock_pins] -to $internal_ends -group_path_count 5 \
        -format full_clock_expanded > $results/${stage}_${label}_internal_paths.rpt
    report_checks -path_delay $side -from [all_inputs -no_clocks] -group_path_count 3 \
        -format full_clock_expanded > $results/${stage}_${label}_input_paths.rpt
    report_checks -path_delay $side -to [all_outputs] -group_path_count 3 \
        -format full_clock_expanded > $results/${stage}_${label}_output_paths.rpt
}

# ===============================================================
# Tile boundaries
# ===============================================================

# Paths through each tile's data pins, into the tile and out of it, to hold against the cluster's timing
# through the tile's views
set channel [open $results/${stage}_boundary.tsv w]
puts $channel [join {tile direction setup_ps hold_ps} \t]
set every {in {} out {}}
foreach tile $tiles {
    foreach {direction way} {in input out output} {
        set pins {}
        foreach pin [get_pins $tile/* -filter "direction == $way"] {
            if {[get_full_name $pin] ne "$tile/clk"} {
                lappend pins $pin
            }
        }
        dict lappend every $direction {*}$pins
        set row [list $tile $direction]
        foreach side {max min} {
            set slack [worst_path $side -through $pins]
            if {$slack eq ""} {
                error "flat_timing: no $side path through the ${way}s of $tile"
            }
            lappend row $slack
        }
        puts $channel [join $row \t]
    }
}
close $channel
foreach {side label} {max setup min hold} {
    foreach direction {in out} {
        report_checks -path_delay $side -through [dict get $every $direction] -group_path_count 2 \
            -format full_clock_expanded > $results/${stage}_${label}_${direction}_paths.rpt
    }
}

# ===============================================================
# Clock sinks
# ===============================================================

# Early and late rising arrivals at every sink of clk and at each tile's clock pin, in ps from the
# clock edge at the input of the port's driving cell. Flops include the lockup latches, and clock gates
# are part of the tree. The timer gives a hierarchical pin the arrival of the buffer that drives it,
# so the wire up to a tile's pin counts into the tile's share.
set channel [open $results/${stage}_sinks.tsv w]
puts $channel [join {kind region pin early_ps late_ps} \t]
foreach tile $tiles {
    set pin [get_pins $tile/clk]
    puts $channel [join [list branch $tile $tile/clk [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]] \t]
}
set counts {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
    set name [get_full_name $pin]
    set kind [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "sram" : "flop"}]
    set region [region_of $name]
    dict incr counts "$kind $region"
    puts $channel [join [list $kind $region $name [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]] \t]
}
close $channel

# ===============================================================
# Summary
# ===============================================================

set summary [open $results/${stage}_summary.txt w]
puts $summary [format "%-28s %s" stage $stage]
puts $summary [format "%-28s %s" sdc $sdc]
puts $summary [format "%-28s %s" tile_dir $tile_dir]
puts $summary [format "%-28s %s" cluster_dir $cluster_dir]
puts $summary [format "%-28s %s" cluster_spef $cluster_spef]
puts $summary [format "%-28s %10.1f ps" setup_wns [worst_slack -max]]
puts $summary [format "%-28s %10.1f ps" setup_tns [total_negative_slack -max]]
puts $summary [format "%-28s %10.1f ps" hold_wns  [worst_slack -min]]
puts $summary [format "%-28s %10.1f ps" hold_tns  [total_negative_slack -min]]
puts $summary [format "%-28s %10.1f ps" setup_wns_internal $internal(max)]
puts $summary [format "%-28s %10.1f ps" hold_wns_internal  $internal(min)]
puts $summary [format "%-28s %10.1f ps" setup_wns_ports $ports(max)]
puts $summary [format "%-28s %10.1f ps" hold_wns_ports  $ports(min)]
dict for {clock reference} $references {
    lassign $reference sdc_pin pin arrival mean
    puts $summary [format "%-28s %s" port_reference_sdc_$clock $sdc_pin]
    puts $summary [format "%-28s %s" port_reference_$clock $pin]
    puts $summary [format "%-28s %10.1f ps" port_reference_${clock}_arrival $arrival]
    puts $summary [format "%-28s %10.1f ps" port_reference_${clock}_mean $mean]
}
foreach region $regions {
    foreach {side label} {max setup min hold} {
        if {$worst($region,$side) eq ""} {
            error "flat_timing: no timed endpoint in $region"
        }
        puts $summary [format "%-28s %10.1f ps" ${label}_wns_$region $worst($region,$side)]
    }
}
puts $summary [format "%-28s %10d" unannotated_drivers [llength $unannotated]]
puts $summary [format "%-28s %10d" partially_annotated $partial]
puts $summary [format "%-28s %10d" unloaded_drivers $unloaded]
foreach region $regions {
    foreach kind {flop sram} {
        set count [expr {[dict exists $counts "$kind $region"] ? [dict get $counts "$kind $region"] : 0}]
        puts $summary [format "%-28s %10d" ${kind}_sinks_$region $count]
    }
}
close $summary
puts "flat_timing: $stage written to $results"
