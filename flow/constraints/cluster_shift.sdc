# ---------------------------------------------------------------
# cluster_shift.sdc : cluster constraints in scan shift mode
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram Liberty is a typical view only. The macros are seen here only in flat timing with the tiles' netlists.
set fakeram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $fakeram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $fakeram_cells
    set_timing_derate -late  1.10 -cell_delay $fakeram_cells
}

# Scan enable
# Shift mode: every scan flop and clock gate takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------
# clk ports, from the mean clock arrival at the registers
# ---------------------------------------------------------------

set outside [at_mean_arrival clk]

# Tile and spine clk chains (scan_in and scan_out 0 to 16)
set clk_chain_inputs  {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend clk_chain_inputs  [get_ports "scan_in\[$chain\]"]
    lappend clk_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 3000 $clk_chain_inputs
set_input_delay  {*}$outside -min 0    $clk_chain_inputs
set_output_delay {*}$outside -max 3000 $clk_chain_outputs
set_output_delay {*}$outside -min 0    $clk_chain_outputs

# Router and step ports, held at their functional budgets
set_input_delay  {*}$outside -max 333 [get_ports {ingress_valid ingress_keep* ingress_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {ingress_valid ingress_keep* ingress_data*}]
set_output_delay {*}$outside -max 333 [get_ports ingress_ready]
set_output_delay {*}$outside -min 0   [get_ports ingress_ready]
set_output_delay {*}$outside -max 375 [get_ports {egress_valid egress_keep* egress_data*}]
set_output_delay {*}$outside -min 0   [get_ports {egress_valid egress_keep* egress_data*}]
set_input_delay  {*}$outside -max 375 [get_ports egress_ready]
set_input_delay  {*}$outside -min 0   [get_ports egress_ready]
set_input_delay  {*}$outside -max 458 [get_ports step_req]
set_input_delay  {*}$outside -min 0   [get_ports step_req]
set_output_delay {*}$outside -max 458 [get_ports step_ack]
set_output_delay {*}$outside -min 0   [get_ports step_ack]

# ---------------------------------------------------------------
# pclk ports, from the mean clock arrival at the registers
# ---------------------------------------------------------------

set outside [at_mean_arrival pclk]

# Spine pclk chain (scan_in and scan_out 17)
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in[17]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[17]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[17]}]

# APB, held at its functional budget
set_input_delay  {*}$outside -max 2500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$outside -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 2500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ===============================================================
# Asynchronous resets and clock-domain crossings
# ===============================================================

# rst_n is asynchronous at the pin and enters only the synchronizer u_rst_sync.
# An input delay of 0 against the capturing clock makes the pin a clocked startpoint for every
# timer, so that the synchronizer's first stage is a timed endpoint; the bound below, not the
# clock's period, sets the required time and keeps its wire within one core cycle.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, so its hold check is dropped and the bound above stays.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous at the pin and enters only the synchronizers u_prst_sync (pclk) and u_prst_clk_sync (clk).
# An input delay of 0 against each capturing clock makes the pin a clocked startpoint for every
# timer; the bound below, not the clocks' periods, sets the required time and keeps its wire
# within one core cycle.
set_input_delay -clock pclk 0 [get_ports presetn]
set_input_delay -clock clk  0 -add_delay [get_ports presetn]
set_max_delay 833 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to pclk, so its hold check is dropped and the bound above stays.
set_false_path -hold -from [get_ports presetn]

# The two shift clocks run from separate sources, so the functional crossings keep their bounds in this mode.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The two shift clocks run from separate sources, so the functional crossings keep their bounds in this mode.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
