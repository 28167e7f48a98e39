# ---------------------------------------------------------------
# settings.tcl : tile layout settings by stage
# ---------------------------------------------------------------

set design        npe_tile
set sdc           flow/constraints/tile_func.sdc
set extra_lefs    {}
set extra_libs    {}
set mesh_layer_rc {}

source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/../common/cluster_shape.tcl

# ===============================================================
# Floorplan
# ===============================================================

# Standard-cell and tap area of the frozen RTL's scan netlist in um2, as the floorplan check reports it
set cell_area     [expr {[info exists ::env(TILE_CELL_AREA)] ? $::env(TILE_CELL_AREA) : 12336}]
set utilization   0.63
set core_space    1.08

# Lane columns: macros stacked south to north, pins facing east to the lane's logic. A lane may
# instead fold into two columns, {ring bank, state bank} at MY and {ring bank, table} at R0, facing
# each other across its logic; the floorplan folds where that brings the cluster nearer square.
# Members count in the order of lane_order.
set lane_order    {fakeram_256x128 fakeram_256x128 fakeram_256x64 fakeram7_64x28}
set lane_pattern  {lane\D*(\d+)}
set stacked_columns {{{0 1 2 3} MY}}
set folded_columns  {{{0 2} MY} {{1 3} R0}}
set macro_gap     1.08
set macro_halo    2.16

# Event distribution, spike merge and register band along the east (spine) edge
set band_width    24.0

# Pins, all on the east edge, clk at its middle
set pin_layer     M4
set clock_port    clk

# Taps within 25 um, under the kit's 30 um limit
set tap_distance  25

# ===============================================================
# Power grid
# ===============================================================

set rail_width    0.018
set rail_pitch    0.54
# M5 columns of each rail every 2.16 um: a clock leaf buffer's current runs along the thin rails to
# the nearest column, which at 4.32 um set the tile's drop
set m5_width      0.12
set m5_spacing    0.072
set m5_pitch      2.16
set m5_offset     1.50
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      4.32
set m6_offset     1.504

# Table macro straps, a pair every 0.72 um
set table_m5_width   0.216
set table_m5_spacing 0.144
set table_m5_pitch   0.72
set table_m5_offset  0.3

# ===============================================================
# Scan
# ===============================================================

# Chains as {index {domains}}, a domain being its clock port and edge (H rising, L falling)
set scan_chains   {{0 {{clk H}}} {1 {{clk H}}} {2 {{clk H}}} {3 {{clk H}}}}
set scan_exclude  {*meta_q* *sync_q*}

# ===============================================================
# Placement and repair
# ===============================================================

set signal_layers M2-M6
set clock_layers  M4-M6
set place_density 0.65

# ===============================================================
# Clock tree and repair
# ===============================================================

# BUFx12-class tree on M5 (estimates by set_wire_rc -clock)
set clock_buffers {BUFx12f_ASAP7_75t_L}

# SRAM clock pins lead the flops that feed them by 30 to 40 ps, aimed at 35
set macro_lead    35
set macro_lead_band {30 40}

# The routed repair sizes each chain 1 ps inside the band, and no more than 56 ps before the latest flop,
# in rounds, with the first buffer of every chain kept
set macro_lead_aim  {31 39}
set macro_spread    56.0
set chain_fixed_first 1
set chain_flavours  {L R}
set chain_trim_flavours {SL L R}
set chain_rounds    6

# Chains of buffers from the SRAM clock root to each SRAM, tried in turn, slow ones for the SRAMs near
# the root
set ram_chains    {
    {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
}

# Setup is repaired at SS and hold at FF, in one session
set repair_corners {SS FF}
set hold_margin   5
