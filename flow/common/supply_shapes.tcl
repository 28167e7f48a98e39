# ---------------------------------------------------------------
# supply_shapes.tcl : supply wires and via cut counts as CSV
# ---------------------------------------------------------------

read_db $::env(DATABASE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(OUT) w]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $channel [format "%s,wire,%s,%.4f,%.4f,%.4f,%.4f" $net_name [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
                continue
            }

            # Generated arrays give rows and columns; other vias are counted by their cut shapes
            set via [$box getTechVia]
            set cuts 0
            if {$via eq "NULL" || $via eq ""} {
                set via [$box getBlockVia]
                if {[$via hasParams]} {
                    set params [$via getViaParams]
                    set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                }
            }
            if {$cuts == 0} {
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getType] eq "CUT"} { incr cuts }
                }
            }
            puts $channel [format "%s,via,%s,%.4f,%.4f,%d" $net_name [[$via getBottomLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $cuts]
        }
    }
}

# Supply pins of the macros and blocks, which the analysis counts as wires too
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        if {[lsearch {POWER GROUND} [$net getSigType]] < 0} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [$shape getBox]
                $transform apply $rect
                puts $channel [format "%s,wire,%s,%.4f,%.4f,%.4f,%.4f" [$net getName] [[$shape getTechLayer] getName] \
                    [expr {[$rect xMin] / double($units)}] [expr {[$rect yMin] / double($units)}] \
                    [expr {[$rect xMax] / double($units)}] [expr {[$rect yMax] / double($units)}]]
            }
        }
    }
}
close $channel
