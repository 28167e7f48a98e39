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

# Cells that steps may not add or resize to
#   *x1p* and *xp*: poor pin access, as the platform bars them, but the HB hold cells are freed for SRAM hold
#   DFFHQx4, DFFLQx4 and DFFASRHQN: no scan twin
set dont_use  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set hold_use  {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set slvt_use  {*_ASAP7_75t_SL}

# Options of the last setup repair, from the tool's make include
set final_repair [expr {[info exists ::env(FINAL_REPAIR_OPTIONS)] ? $::env(FINAL_REPAIR_OPTIONS) : ""}]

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

proc read_libraries {} {
    foreach {flavour tag} $::flavours {
        foreach family $::families {
            read_liberty [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${family}_${flavour}_${::corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro $::fakerams {
        read_liberty $::lib_dir/$macro.lib
    }
    foreach lib $::extra_libs {
        read_liberty $lib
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
    set_dont_use [concat $::dont_use $more]
    unset_dont_use $::hold_use
}

proc free_cells {patterns} {
    unset_dont_use $patterns
    bar_cells
}

proc load_stage {name} {
    read_db $::results/$name.odb
    read_libraries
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
