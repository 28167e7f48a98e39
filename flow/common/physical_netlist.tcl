# ---------------------------------------------------------------
# physical_netlist.tcl : final netlist with fillers, taps and supplies
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl

read_db $results/final.odb

# Every instance of the layout, fillers and taps included, with its supply pins, for LVS
write_verilog -include_pwr_gnd $results/final_physical.v
