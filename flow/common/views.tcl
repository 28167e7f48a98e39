# ---------------------------------------------------------------
# views.tcl : kit views, cell choices and stage databases
# ---------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef
set results   $::env(RESULTS)
set threads   4

# Placement and repair time the slow corner; the tile's timing views are written one corner a session
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner_tag [string tolower $corner]

# Threshold flavours as the Liberty and LEF file names spell them
set flavours  {LVT L RVT R SLVT SL}
set families  {INVBUF SIMPLE AO OA SEQ}
set fakerams  {fakeram_256x64 fakeram_256x128 fakeram7_64x28}

set site      asap7sc7p5t
set site_w    0.054
set row_h     0.270
set tap_cell  TAPCELL_ASAP7_75t_R

# Fillers close the rows after routing, in each flavour, since a gap takes the implant of its
# neighbours; they and the taps stay out of the final netlist
set filler_cells   {}
foreach {flavour tag} $flavours {
    lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set physical_cells [concat $tap_cell $filler_cells]

# Cells that steps may not add or resize to
#   *x1p* and *xp*: poor pin access, as the platform bars them
#   DFFHQx4, DFFLQx4 and DFFASRHQN: no scan twin
set dont_use  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# The HB delay cells serve hold repair alone, SRAM hold among it. Electrical and setup repair took
# them as plain buffers, and a delay cell then drove a long wire on a port's path.
set hold_use  {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set slvt_use  {*_ASAP7_75t_SL}

# Port buffers; left to itself the repair would take a hold cell, the smallest buffer there is
set port_buffer BUFx2_ASAP7_75t_L

# Options of the last setup repair and of the tree builder, from the tool's make include
set final_repair [expr {[info exists ::env(FINAL_REPAIR_OPTIONS)] ? $::env(FINAL_REPAIR_OPTIONS) : ""}]
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : ""}]

proc read_lefs {} {
    read_lef $::lef_dir/asap7_tech_1x_201209.lef
    foreach {flavour tag} $::flavours {
        read_lef $::lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::fakerams {
        read_lef $::lef_dir/$macro.lef
    }
    foreach lef $::extra_lefs {
        read_lef $lef
    }
}

# A session times the corner of CORNER, or each of a list of corners that load_stage names
proc corner_libraries {corner} {
    set files {}
    foreach {flavour tag} $::flavours {
        foreach family $::families {
            lappend files [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro $::fakerams {
        lappend files $::lib_dir/$macro.lib
    }
    foreach pattern $::extra_libs {
        lappend files [format $pattern [string tolower $corner]]
    }
    return $files
}

proc read_libraries {{corners {}}} {
    if {![llength $corners]} {
        foreach file [corner_libraries $::corner] {
            read_liberty $file
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# The flow times shift paths too, so scan_en stays free unless a script says otherwise (see the SDC)
proc read_constraints {} {
    if {![info exists ::scan_en_free]} {
        set ::scan_en_free 1
    }
    read_sdc $::sdc
    source $::platform/setRC.tcl
    set_layer_rc_extra
    bar_cells
    set_thread_count $::threads
}

# The platform prices clock wires at 51 ohm/um, but trees run on M5 at 19. M8 and M9, where the cluster
# has its mesh, get the extraction rules' resistance, which the platform leaves out.
proc set_layer_rc_extra {} {
    set_wire_rc -clock -layer M5
    foreach {layer resistance} $::mesh_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# The platform's bars, and more for one step
proc bar_cells {{more {}}} {
    set_dont_use [concat $::dont_use $::hold_use $more]
}

proc repair_hold {args} {
    unset_dont_use $::hold_use
    repair_timing -hold {*}$args
    set_dont_use $::hold_use
}

proc free_cells {patterns} {
    unset_dont_use $patterns
    bar_cells
}

# From the clock tree on, estimates follow the extraction rules where the router can do that
# (ESTIMATE_RULES from the make include names its command), so that trees balanced on estimates stay
# balanced once routed.
proc use_extraction_rules {} {
    if {[info exists ::env(ESTIMATE_RULES)] && $::env(ESTIMATE_RULES) ne ""} {
        {*}$::env(ESTIMATE_RULES) $::platform/rcx_patterns.rules
    }
}

# Parasitics of the routed wires, for the timer by way of a SPEF file
proc extract_timing {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Setup repair takes out a buffer at a port as it does any other. A port whose net holds anything but
# one buffer gets a buffer of its own again, at the port. The port keeps its net, since a netlist names
# a port's net after the port, and the logic moves to a new net behind the buffer.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getBTerms]] != 1 || ![llength [$net getITerms]]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        if {[get_property [get_ports [$bterm getName]] is_clock]} continue

        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] port_buffer_[$bterm getName]]
        set inner  [odb::dbNet_create $block port_net_[$bterm getName]]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr added
    }
    puts "buffer_bare_ports: $added ports buffered again"
}

proc load_stage {name {corners {}}} {
    set ::session_corners [expr {[llength $corners] ? $corners : [list $::corner]}]
    read_db $::results/$name.odb
    read_libraries $corners
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    write_db  $::results/$name.odb
    write_def $::results/$name.def
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value grid {origin 0}} {
    expr {$origin + round(($value - $origin) / $grid) * $grid}
}
