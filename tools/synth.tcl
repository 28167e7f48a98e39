# ---------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the tile or the cluster
# ---------------------------------------------------------------

lassign $argv level file_list out_dir sdc
if {$level ni {tile cluster}} {
    error "synth.tcl: LEVEL must be tile or cluster, not '$level'"
}
file mkdir $out_dir

# ===============================================================
# Libraries
# ===============================================================

set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

# LVT first, so that its file sets the units; SLVT is offered for the late paths only (see leak_price below)
set flavours   {LVT RVT SLVT}
set families   {INVBUF SIMPLE AO OA SEQ}
set macros     {fakeram_256x64 fakeram_256x128 fakeram7_64x28}

foreach flavour $flavours {
    foreach family $families {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_2*.lib*]
    }
}
# The fakeram views are in ns and pF, so they come after the cells
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells that layout must not meet in the netlist
#   *x1p* and *xp*: the platform bars them for pin access
#   DFFHQx4, DFFLQx4 and DFFASRHQN: no scan twin among the SDFH and SDFL cells
#   SDF*: the scan flops are put in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ===============================================================
# Design
# ===============================================================

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $channel

if {$level eq "tile"} {
    set top npe_tile
    read_rtl -top $top {*}$sources
} else {
    set top npe_cluster
    # The tiles are hardened apart and stay instances of npe_tile
    read_rtl -top $top -blackbox npe_tile {*}$sources
}

# Registers pair by name with the RTL and hold its polarity, as sign-off's RTL check needs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set_thread_count 4

# SLVT cells leak several times as much as LVT ones. A higher leakage price keeps them to the late paths,
# a few percent of the cells, well under the 32 % limit.
set_layout_estimate -figures {leak_price 0.25}

if {$sdc eq ""} {
    set sdc flow/constraints/${level}_func.sdc
}
read_sdc -read_dir /opt/signoff $sdc

# ===============================================================
# Synthesis and reports
# ===============================================================

synthesize -effort high -stages $out_dir/synth_stages

write_netlist $out_dir/synth.v
report_results                                    > $out_dir/synth_results.txt
report_cell_usage                                 > $out_dir/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_timing.txt
report_estimate -path_count 4                     > $out_dir/synth_estimate.txt

# Threshold-voltage share, counted over standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
    }
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
set channel [open $out_dir/synth_vt.txt w]
dict for {flavour count} $counts {
    puts $channel [format "%-5s %8d %6.1f %%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $channel
