# ---------------------------------------------------------------
# tile_shift.sdc : tile constraints in scan shift mode
# ---------------------------------------------------------------

# ===============================================================
# Clock clk
# ===============================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram Liberty is a typical view only, so the macros take twice the derate.
set fakeram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $fakeram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $fakeram_cells
    set_timing_derate -late  1.10 -cell_delay $fakeram_cells
}

# Scan enable
# Shift mode: every scan flop and clock gate takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# The tile's own timing views are written with timing_views set, because a driver would count into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------
# Port budgets on clk, from the mean clock arrival at the registers
# ---------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  500
set chain   3000

# Scan chains
set_input_delay  {*}$outside -max $chain  [get_ports scan_in*]
set_input_delay  {*}$outside -min 0       [get_ports scan_in*]
set_output_delay {*}$outside -max $chain  [get_ports scan_out*]
set_output_delay {*}$outside -min 0       [get_ports scan_out*]

# Functional ports, held at their functional budgets
set data_inputs  [get_ports -filter "direction == input" {event_* spike_* cfg_* step_* rst_n}]
set data_outputs [get_ports -filter "direction == output" {event_* spike_* cfg_* step_*}]
set_input_delay  {*}$outside -max $budget $data_inputs
set_input_delay  {*}$outside -min 0       $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0       $data_outputs
