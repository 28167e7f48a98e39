# ---------------------------------------------------------------
# boundary_timing.tcl : tile boundaries timed through the tile's views
# ---------------------------------------------------------------

# The cluster as it times itself: its netlist and parasitics, each tile as its Liberty view
set tile_dir      $::env(TILE_DIR)
set cluster_dir   $::env(CLUSTER_DIR)
set extra_lefs    {}
set extra_libs    [list $tile_dir/npe_tile_%s.lib]
set mesh_layer_rc {}
source [file dirname [info script]]/views.tcl

# MODE names the cluster's SDC, func or shift, as in the flat timing. Shift mode reads the functional
# views too. The scan flops check SI whatever scan_en holds, so the views keep the setup and hold of
# scan_in and the clock arcs to scan_out.
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set design npe_cluster
set sdc    flow/constraints/cluster_$mode.sdc
set tiles  {u_tile_sw u_tile_se u_tile_nw u_tile_ne}
set stage  abstract_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner_tag
if {![file exists $sdc]} {
    error "boundary_timing: no constraints for mode $mode ($sdc)"
}
file mkdir $results

set_thread_count $threads

# ===============================================================
# Netlist, parasitics and constraints
# ===============================================================

foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_verilog $cluster_dir/final.v
if {![link_design -no_black_boxes $design]} {
    error "boundary_timing: $design has cells that no Liberty file holds"
}
foreach tile $tiles {
    if {[get_property [get_cells $tile] ref_name] ne "npe_tile"} {
        error "boundary_timing: $tile is not an instance of the tile's view"
    }
}

# The port budgets count from a spine register picked with the wires annotated, as in sign-off, and the
# parasitics are read again after the SDC's loads
set cluster_spef $cluster_dir/final_$corner_tag.spef
read_spef $cluster_spef
set ::clock_tree_built 1
set ::scan_en_free     0
read_sdc $sdc
read_spef $cluster_spef

write_sdc $results/${stage}_effective.sdc
set channel [open $results/${stage}_effective.sdc]
set reference ""
regexp {clocks \{clk\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel] -> reference
close $channel
file delete $results/${stage}_effective.sdc
if {$reference eq ""} {
    error "boundary_timing: no port delay counts from a register of clk"
}
puts "boundary_timing: port budgets on clk count from $reference"

# ===============================================================
# Tile boundaries
# ===============================================================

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

# A tile's data inputs end their paths at the view's setup and hold checks, and its outputs start theirs
# at the view's clock arcs
set channel [open $results/${stage}_boundary.tsv w]
puts $channel [join {tile direction setup_ps hold_ps} \t]
set every {in {} out {}}
foreach tile $tiles {
    foreach {direction way selector} {in input -to out output -through} {
        set pins {}
        foreach pin [get_pins $tile/* -filter "direction == $way"] {
            if {[get_full_name $pin] ne "$tile/clk"} {
                lappend pins $pin
            }
        }
        dict lappend every $direction {*}$pins
        set row [list $tile $direction]
        foreach side {max min} {
            set slack [worst_path $side $selector $pins]
            if {$slack eq ""} {
                error "boundary_timing: no $side path through the ${way}s of $tile"
            }
            lappend row $slack
        }
        puts $channel [join $row \t]
    }
}
close $channel

foreach {side label} {max setup min hold} {
    foreach {direction selector} {in -to out -through} {
        report_checks -path_delay $side $selector [dict get $every $direction] \
            -group_path_count 2 -format full_clock_expanded > $results/${stage}_${label}_${direction}_paths.rpt
    }
}
puts "boundary_timing: $stage written to $results"
