# ---------------------------------------------------------------
# layout_picture.tcl : small PNG of a level's final layout
# ---------------------------------------------------------------

set level   $::env(LEVEL)
set results $::env(RESULTS)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_lef $lef_dir/$macro.lef
}
if {$level eq "cluster"} {
    read_lef $::env(TILE_VIEWS)/npe_tile.lef
}
read_def $results/final.def

# The supply mesh and the fillers would hide cells and wires, and batch mode has no display controls,
# so they are taken out of this session's copy
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

save_image -width 600 $results/final.png
