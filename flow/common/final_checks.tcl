# ---------------------------------------------------------------
# final_checks.tcl : counts that CI holds to zero
# ---------------------------------------------------------------

set block [ord::get_db_block]

# Unconstrained endpoints, and constraints that match nothing when read again
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
# The count is worded in the singular for one endpoint; a warning that it does not parse stops the stage
set unconstrained 0
if {[string match *unconstrained* $unconstrained_text] &&
    ![regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $unconstrained_text -> unconstrained]} {
    error "final_checks: cannot read the unconstrained endpoints from: $unconstrained_text"
}

sta::redirect_string_begin
catch {read_sdc $::sdc} sdc_error
set sdc_text [sta::redirect_string_end]
set unmatched [llength [regexp -all -inline -nocase {not found|matches no|no match} $sdc_text]]

# Placement: check_placement above stops the stage on an illegal or unplaced instance
set illegal 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr illegal
    }
}

# Supply pins left without a net after global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}

# Signal nets with pins on two or more terminals but no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set checks [open $reports/${stage}_checks.txt w]
puts $checks [format "%-26s %6d" unconstrained_endpoints $unconstrained]
puts $checks [format "%-26s %6d" unmatched_constraints   $unmatched]
puts $checks [format "%-26s %6d" illegal_instances       $illegal]
puts $checks [format "%-26s %6d" unconnected_supply_pins $unconnected]
puts $checks [format "%-26s %6d" unrouted_nets           $unrouted]
close $checks
puts "final checks: $unconstrained unconstrained, $unmatched unmatched, $illegal unplaced, $unconnected supply pins open, $unrouted unrouted"
if {$unconstrained > 0} {
    puts [string range $unconstrained_text 0 4000]
}

# Paths from the asynchronous inputs, where the level has any
if {[info exists ::async_inputs]} {
    source [file dirname [info script]]/async_paths.tcl
    report_async_paths $reports/${stage}_async_inputs.rpt
}
