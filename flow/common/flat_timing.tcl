# ---------------------------------------------------------------
# flat_timing.tcl : one corner of the cluster timed flat with its tiles
# ---------------------------------------------------------------

# The tiles enter as their netlists and parasitics, never as their LEF or timing views
set extra_lefs    {}
set extra_libs    {}
set mesh_layer_rc {}
source [file dirname [info script]]/views.tcl

set design      npe_cluster
set sdc         flow/constraints/cluster_func.sdc
set tile_dir    $::env(TILE_DIR)
set cluster_dir $::env(CLUSTER_DIR)
set tiles       {u_tile_sw u_tile_se u_tile_nw u_tile_ne}
set stage       flat_$corner_tag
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

# Functional mode behind the built trees, as the final reports time it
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
# Slack
# ===============================================================

report_checks -path_delay max -group_path_count 20 -format end > $results/${stage}_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/${stage}_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/${stage}_hold_paths.rpt

# Worst slack by the level that holds the endpoint, the spine or one of the tiles
proc region_of {name} {
    set top [lindex [split $name /] 0]
    expr {$top in $::tiles ? $top : "spine"}
}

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

# Paths that start and end at registers, macros or clock gates. A port path is timed against the mean
# clock arrival at every register, which flat are mostly the tiles' (the reference pin lands on a tile's
# SRAM rather than on a spine flop as at the cluster alone). Port budgets are therefore judged at the
# cluster, and here they are only listed.
set internal_ends [concat [all_registers -data_pins] [get_pins -of_objects $clock_gates -filter "name == ENA"]]
foreach side {max min} {
    set internal($side) ""
    foreach path [find_timing_paths -from [all_registers -clock_pins] -to $internal_ends -path_delay $side \
                      -group_path_count 1] {
        set slack [get_property $path slack]
        if {$internal($side) eq "" || $slack < $internal($side)} {
            set internal($side) $slack
        }
    }
    if {$internal($side) eq ""} {
        error "flat_timing: no path between registers for $side"
    }
}
report_checks -path_delay max -from [all_registers -clock_pins] -to $internal_ends -group_path_count 5 \
    -format full_clock_expanded > $results/${stage}_setup_internal_paths.rpt
report_checks -path_delay min -from [all_registers -clock_pins] -to $internal_ends -group_path_count 5 \
    -format full_clock_expanded > $results/${stage}_hold_internal_paths.rpt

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
puts $summary [format "%-28s %s" tile_dir $tile_dir]
puts $summary [format "%-28s %s" cluster_dir $cluster_dir]
puts $summary [format "%-28s %s" cluster_spef $cluster_spef]
puts $summary [format "%-28s %10.1f ps" setup_wns [worst_slack -max]]
puts $summary [format "%-28s %10.1f ps" setup_tns [total_negative_slack -max]]
puts $summary [format "%-28s %10.1f ps" hold_wns  [worst_slack -min]]
puts $summary [format "%-28s %10.1f ps" hold_tns  [total_negative_slack -min]]
puts $summary [format "%-28s %10.1f ps" setup_wns_internal $internal(max)]
puts $summary [format "%-28s %10.1f ps" hold_wns_internal  $internal(min)]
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
