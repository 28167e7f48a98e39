# ---------------------------------------------------------------
# cluster_func.sdc : cluster constraints in functional mode
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================

create_clock -name clk  -period 833  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------
# clk ports, from the mean clock arrival at the registers
# ---------------------------------------------------------------

set outside [at_mean_arrival clk]

# Router ingress
set_input_delay  {*}$outside -max 333 [get_ports {ingress_valid ingress_keep* ingress_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {ingress_valid ingress_keep* ingress_data*}]
set_output_delay {*}$outside -max 333 [get_ports ingress_ready]
set_output_delay {*}$outside -min 0   [get_ports ingress_ready]

# Router egress
set_output_delay {*}$outside -max 375 [get_ports {egress_valid egress_keep* egress_data*}]
set_output_delay {*}$outside -min 0   [get_ports {egress_valid egress_keep* egress_data*}]
set_input_delay  {*}$outside -max 375 [get_ports egress_ready]
set_input_delay  {*}$outside -min 0   [get_ports egress_ready]

# Step barrier
set_input_delay  {*}$outside -max 458 [get_ports step_req]
set_input_delay  {*}$outside -min 0   [get_ports step_req]
set_output_delay {*}$outside -max 458 [get_ports step_ack]
set_output_delay {*}$outside -min 0   [get_ports step_ack]

# Tile and spine clk chains (scan_in and scan_out 0 to 16). Nothing outside reads them in this mode,
# so they take a tenth of the period and leave the rest to the wires from the north edge.
set clk_chain_inputs  {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend clk_chain_inputs  [get_ports "scan_in\[$chain\]"]
    lappend clk_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 83 $clk_chain_inputs
set_input_delay  {*}$outside -min 0  $clk_chain_inputs
set_output_delay {*}$outside -max 83 $clk_chain_outputs
set_output_delay {*}$outside -min 0  $clk_chain_outputs

# ---------------------------------------------------------------
# pclk ports, from the mean clock arrival at the registers
# ---------------------------------------------------------------

set outside [at_mean_arrival pclk]

# APB
set_input_delay  {*}$outside -max 2500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$outside -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 2500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Spine pclk chain (scan_in and scan_out 17)
set_input_delay  {*}$outside -max 2500 [get_ports {scan_in[17]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[17]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[17]}]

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

# APB requests cross to clk through u_req_sync, with address, data and direction held in pclk registers.
# One core cycle keeps the held bits settled well before two synchronizer stages pass the toggle.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge and core_ready cross back to pclk through u_ack_sync and u_ready_sync, with read data held in clk registers.
# One core cycle keeps the held bits settled well before two synchronizer stages pass the toggle.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
