# ---------------------------------------------------------------
# eco_drops.tcl : DROPS read restart and ID revision on the spares
# ---------------------------------------------------------------

source flow/cluster/settings.tcl

read_db $::env(START_DB)

set stage   eco
set reports $results/reports
file mkdir $reports
set block   [ord::get_db_block]

# ===============================================================
# Start cells
# ===============================================================

# The cells of the routed cluster that the change reads or drives, by their names in release 2.0,
# with the cell type that each has there. A start that differs stops the stage.
set start_cells {
    rebuffer3759 BUFx2_ASAP7_75t_R
    _29512_      AND2x2_ASAP7_75t_L
    rebuffer967  BUFx2_ASAP7_75t_L
    rebuffer3864 BUFx3_ASAP7_75t_R
    rebuffer1503 BUFx3_ASAP7_75t_R
    rebuffer3508 BUFx5_ASAP7_75t_R
    _29976_      INVx1_ASAP7_75t_R
    _29540_      NAND2x1_ASAP7_75t_L
    _29597_      OA332x1_ASAP7_75t_L
    _29598_      INVx1_ASAP7_75t_L
    _29979_      OA331x1_ASAP7_75t_R
    _29980_      OA331x1_ASAP7_75t_R
    _29981_      OA331x1_ASAP7_75t_R
    _29982_      OA331x1_ASAP7_75t_R
}
foreach {name master} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco_drops: the start has no $master named $name"
    }
}

# ===============================================================
# Functions on spares
# ===============================================================

# Rows: name, spare cell type, inputs, the start pins that the output takes over, and the pin or row
# near which the spare is taken. An input is the net on a start pin (INSTANCE/PIN), the output of
# another row, or a moved driver below. Inputs left out stay on their tie cell. An output given as
# =INSTANCE/PIN drives the net of that start pin in place of its old driver. Sources are read from
# the start before any edit.
#   drops_clear    a DROPS read in DECODE: DECODE and address 0x10 and not write
#   drops_keep     the count's reset made active at a clear, for bits 31:4 and the low bits' old logic
#   drops_restart  clear out of reset, which loads the low bits from drop_count_q
#   drops_next     the low bit's multiplexer: restart and count bit, or the old last gate
#   id_metal       rdata_q[4] also set by a read of ID in DECODE
# The clear and its reset terms stand together at the clear, which is the late input of every count
# bit; each multiplexer stands at its flop.
set drops_q     {u_ingress.drops_q[%d]$_DFF_P_}
set drop_count  {u_ingress.drop_count_q[%d]$_DFF_P_}
set low_gates   {_29979_ _29980_ _29981_ _29982_}
set eco_rows [list \
    drops_clear   AO32x1  {A1 rebuffer3759/Y A2 _29512_/Y A3 rebuffer967/Y} {} _29512_/Y \
    drops_clear_n INVx2   {A drops_clear} {} drops_clear \
    drops_keep    NOR2x1  {A rebuffer3864/Y B drops_clear} {rebuffer1503/A} drops_clear \
    drops_zero    INVx2   {A drops_keep} {rebuffer3508/A} drops_clear \
    drops_restart NOR2x1  {A rebuffer3864/Y B drops_clear_n} {} drops_clear \
]

# Each low bit's last gate moves to a net of its own, into the multiplexer, which drives the flop's D
# net in its place. The D net keeps its wiring to the flop. The old value enters the multiplexer on
# one pin alone, its term's other input being the clear's complement, which is low only when the old
# value is low too, so that the gate's long wire to the spare carries the least load. Bits 2 and 3,
# whose sums arrive last, take an AOI22 with an inverter beside it to drive the wire back; bits 0 and
# 1 take an AO32x1, since the group holds two AOI22 gates.
set moved_drivers {}
foreach bit {0 1 2 3} gate $low_gates {
    lappend moved_drivers drops_old_$bit $gate/Y
}
foreach bit {0 1 2 3} {
    set count [expr {$bit == 0 ? "_29976_/Y" : "drop_count_$bit"}]
    set flop  [format $drops_q $bit]
    if {$bit in {2 3}} {
        lappend eco_rows drops_mux_$bit AOI22x1 \
            [list A1 drops_restart A2 $count B1 drops_old_$bit B2 drops_clear_n] {} $flop/D
        lappend eco_rows drops_next_$bit INVx2 [list A drops_mux_$bit] [list =$flop/D] drops_mux_$bit
    } else {
        lappend eco_rows drops_next_$bit AO32x1 \
            [list A1 drops_restart A2 $count A3 $count B1 drops_old_$bit B2 drops_clear_n] [list =$flop/D] $flop/D
    }
}
foreach bit {1 2 3} {
    lappend eco_rows drop_count_$bit INVx2 [list A [format $drop_count $bit]/QN] {} drops_next_$bit
}
set rdata {u_regs.rdata_q[4]$_DFFE_PP_/D}
lappend eco_rows id_metal NAND2x1 {A _29597_/Y B _29540_/Y} [list $rdata] $rdata

# Start cells whose output the change takes away; they join the spares
set cut_pins {_29598_/Y}

# ===============================================================
# Start connections
# ===============================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc start_pin {reference} {
    set split [string last / $reference]
    set inst  [[ord::get_db_block] findInst [string range $reference 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco_drops: no cell for $reference"
    }
    set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco_drops: no pin $reference"
    }
    return $iterm
}

set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# Inputs from the start, as nets
set row_names [concat [lmap {name master inputs loads anchor} $eco_rows {set name}] [dict keys $moved_drivers]]
set sources {}
foreach {name master inputs loads anchor} $eco_rows {
    foreach {pin source} $inputs {
        if {$source in $row_names} continue
        set net [[start_pin $source] getNet]
        if {$net eq "NULL"} {
            error "eco_drops: $source drives no net"
        }
        dict set sources $source $net
    }
}

# ===============================================================
# Spare choice
# ===============================================================

# A spare is free while its output is open and its inputs are on tie nets
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc location_of {reference} {
    set inst [[start_pin $reference] getInst]
    $inst getLocation
}

# Each row takes the free spare of its type nearest its anchor
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]]
set spare_of {}
set choice [open $reports/eco_spares.txt w]
puts $choice [format "%-15s %-28s %9s %9s %8s" row spare x_um y_um reach_um]
foreach {name master inputs loads anchor} $eco_rows {
    if {$anchor in $row_names} {
        lassign [[dict get $spare_of $anchor] getLocation] x y
    } else {
        lassign [location_of $anchor] x y
    }

    set best ""
    foreach inst $spares {
        if {![string match ${master}_ASAP7_* [[$inst getMaster] getName]]} continue
        if {![spare_free $inst]} continue
        lassign [$inst getLocation] sx sy
        set reach [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "eco_drops: no free $master spare left for $name"
    }
    dict set spare_of $name $best
    lassign [$best getLocation] sx sy
    puts $choice [format "%-15s %-28s %9.3f %9.3f %8.1f" $name [$best getName] [microns $sx] [microns $sy] \
        [microns $best_reach]]
    # Claim it at once, so that the next row does not take it too. Spares and their tie nets are
    # dont_touch until a fix takes them.
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    set joins [lsearch -inline -glob $loads =*]
    if {$joins ne ""} {
        set net [[start_pin [string range $joins 1 end]] getNet]
    } else {
        set net [odb::dbNet_create $block eco_$name]
    }
    [$best findITerm Y] connect $net
}
close $choice

# ===============================================================
# Edits
# ===============================================================

foreach {name pin} $moved_drivers {
    set iterm [start_pin $pin]
    set net   [odb::dbNet_create $block eco_$name]
    $iterm disconnect
    $iterm connect $net
}

foreach {name master inputs loads anchor} $eco_rows {
    set spare [dict get $spare_of $name]
    foreach {pin source} $inputs {
        set net [expr {$source in $row_names ? [$block findNet eco_$source] : [dict get $sources $source]}]
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    foreach load $loads {
        if {[string match =* $load]} continue
        set iterm [start_pin $load]
        $iterm disconnect
        $iterm connect [$block findNet eco_$name]
    }
}

foreach pin $cut_pins {
    [start_pin $pin] disconnect
}

# Nets left with no pin go
set removed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend removed_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

# Nets whose pins changed, with each pin as kept, lost or gained and its box. Their wires stay:
# the branches to lost pins are cut out of the DEF, and only the gained pins get new wires.
set rerouted {}
set pins_file [open $results/eco_pins.tsv w]
puts $pins_file "net\tpin\tstatus\tx0\ty0\tx1\ty1"
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set now   [net_pins $net]
    set start [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : {}}]
    if {$start eq $now} continue
    lappend rerouted $name
    foreach pin [lsort -unique [concat $start $now]] {
        set status [expr {$pin ni $start ? "gained" : ($pin ni $now ? "lost" : "kept")}]
        set box [[start_pin $pin] getBBox]
        puts $pins_file [join [list $name $pin $status [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
}
close $pins_file
set listing [open $results/eco_nets.txt w]
puts $listing [join [lsort $rerouted] \n]
close $listing
puts "eco_drops: [dict size $spare_of] spares used, [llength $cut_pins] outputs cut,\
      [llength $rerouted] nets changed, [llength $removed_nets] nets removed"

write_def $results/eco_patched.def
