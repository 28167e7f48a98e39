# ---------------------------------------------------------------
# settings.tcl : cluster layout settings by stage
# ---------------------------------------------------------------

set design        npe_cluster
set sdc           flow/constraints/cluster_func.sdc
set tile_views    [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/tile"}]
set mesh_layer_rc {M8 8.4e-3 M9 8.9e-3}
# Asynchronous inputs, each bounded by set_max_delay into its synchronizers; the final stage reports their paths
set async_inputs  {rst_n presetn}

source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/../common/cluster_shape.tcl

# The tile by its abstract and its timing view at each corner of the session (%s stands for the corner)
set extra_lefs    [list $tile_views/npe_tile.lef]
set extra_libs    [list $tile_views/npe_tile_%s.lib]

# ===============================================================
# Floorplan
# ===============================================================

# Two tile columns either side of the spine, west tiles at R0 and east tiles mirrored to face it
set tile_master   npe_tile
set tile_pattern  {_([sn])([we])$}
set core_space    1.08
set tile_grid     0.192

# Thermal sensor and process monitor keep-out, centred west of the spine's centre line
set keepout_size  {30.0 40.0}
set keepout_west  8.0
set keepout_rise  0.75
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Pins by edge, within the spine's span; clk at the south centre
set south_pins    {ingress_* egress_* rst_n}
set north_pins    {apb_* pclk presetn step_* scan_*}
set clock_port    clk
set apb_clock_port pclk
set pin_layers    {M5 M7}

set tap_distance  25
set tile_halo     1.08

# ===============================================================
# Power grid
# ===============================================================

set rail_width    0.018
set rail_pitch    0.54
set m5_width      0.12
set m5_spacing    0.072
set m5_pitch      10.8
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      10.8
set m7_width      0.544
set m7_spacing    0.64
set m7_pitch      10.8
set tile_m7_pitch   2.7
set tile_m7_spacing [expr {$tile_m7_pitch / 2 - $m7_width}]
set tile_m7_offset  0.54

# M8 and M9 at the kit's widest strap, 2 um, each rail every 6.25 um
set mesh_width    2.0
set mesh_pitch    6.25

# Via arrays that the kit's rules accept between M6 and M7, and M8 and M9
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Bumps: each rail a 16 um pad every 50 um both ways, VSS offset by half a pitch
set bump_pitch    50.0
set bump_size     16.0
set bump_first    {VDD 25.0 VSS 50.0}

# ===============================================================
# Scan
# ===============================================================

# Chains as {index {domains}}, a domain being its clock port and edge (H rising, L falling)
set scan_chains   {{16 {{clk H}}} {17 {{pclk H}}}}
set scan_exclude  {*meta_q* *sync_q*}

# ===============================================================
# Placement and repair
# ===============================================================

set signal_layers M2-M7
set clock_layers  M4-M7
set place_density 0.60

# ===============================================================
# Clock tree and repair
# ===============================================================

# Trunk of BUFx12-class buffers up the spine, east of the keep-out, with a buffer at least every
# trunk_step um and one level with each row's tile clock pins
set clock_buffers {BUFx12f_ASAP7_75t_L}
set trunk_gap     4.0
set trunk_step    120.0

# Spine branches are delayed by up to branch_delay_limit buffers of this cell, until their flops come
# within branch_tolerance (ps) of the later row, and late enough for a chain of tile_chain_delay (ps)
# from the trunk to each tile's pin
set branch_delay       BUFx4f_ASAP7_75t_L
set branch_delay_limit 24
set branch_tolerance   8.0
set tile_chain_delay   40.0

# Chains that hang each tile clock pin on the trunk, tried on the taps nearest the pin
set tile_chains   {
    BUFx4f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L
    {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}
set tile_taps     8

# The tiles' flops stand level with the spine flops that launch into them
set macro_lead    0
set macro_lead_band {-10 10}

# The routed repair sizes the last two buffers of each chain in rounds
set macro_lead_aim  {-10 10}
set chain_fixed_first 0
set chain_flavours  {L}
set chain_rounds    6
array set tile_stage_delay {min 5 max 200}

# Setup is repaired at SS and hold at FF, in one session
set repair_corners {SS FF}
set hold_margin   5
