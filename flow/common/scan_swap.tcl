# ---------------------------------------------------------------
# scan_swap.tcl : replace plain flops by their scan twins
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

load_stage 2_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# scan_en may have no net yet where only clock gates read it
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ASAP7 twins: DFFHQN to SDFH and DFFLQN to SDFL, same drive and flavour. Both keep D, CLK and QN.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive tag]} continue
    set name [$inst getName]
    if {[excluded $name]} {
        incr kept
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${tag}]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

global_connect
puts "scan_swap: $swapped flops swapped, $kept left as synchronizer stages"

save_stage 3_scan_swap
