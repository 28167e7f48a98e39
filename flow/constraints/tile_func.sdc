# ---------------------------------------------------------------
# tile_func.sdc : tile constraints in functional mode
# ---------------------------------------------------------------

# ===============================================================
# Clock clk
# ===============================================================

create_clock -name clk -period 833 [get_ports clk]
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
if {[info exists ::scan_en_free] && $::scan_en_free} {
    set_input_delay -clock clk 0 [get_ports scan_en]
    # scan_en settles long before the next shift or capture edge, so its tree gets two cycles in the flow
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    # The hold check stays at the launching edge
    set_multicycle_path 1 -hold -from [get_ports scan_en]
} else {
    # Functional mode: scan shift is off. The layout flow sets scan_en_free so that shift paths get hold repair too.
    set_case_analysis 0 [get_ports scan_en]
}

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

# Event bus from the spine
set_input_delay  {*}$outside -max $budget [get_ports -filter "direction == input" event_*]
set_input_delay  {*}$outside -min 0       [get_ports -filter "direction == input" event_*]
set_output_delay {*}$outside -max $budget [get_ports -filter "direction == output" event_*]
set_output_delay {*}$outside -min 0       [get_ports -filter "direction == output" event_*]

# Spike stream to the spine
set_input_delay  {*}$outside -max $budget [get_ports -filter "direction == input" spike_*]
set_input_delay  {*}$outside -min 0       [get_ports -filter "direction == input" spike_*]
set_output_delay {*}$outside -max $budget [get_ports -filter "direction == output" spike_*]
set_output_delay {*}$outside -min 0       [get_ports -filter "direction == output" spike_*]

# Configuration bus
set_input_delay  {*}$outside -max $budget [get_ports -filter "direction == input" cfg_*]
set_input_delay  {*}$outside -min 0       [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$outside -max $budget [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$outside -min 0       [get_ports -filter "direction == output" cfg_*]

# Step control
set_input_delay  {*}$outside -max $budget [get_ports -filter "direction == input" step_*]
set_input_delay  {*}$outside -min 0       [get_ports -filter "direction == input" step_*]
set_output_delay {*}$outside -max $budget [get_ports -filter "direction == output" step_*]
set_output_delay {*}$outside -min 0       [get_ports -filter "direction == output" step_*]

# Reset, registered in the spine
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_n]

# Scan chains
set_input_delay  {*}$outside -max $budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0       [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0       [get_ports scan_out*]
