# -----------------------------------------------------------------------------
# settings.tcl: layout settings of the logger top level
# -----------------------------------------------------------------------------

set hardened_blocks        {plog_slice}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set block_aspect           3.0
set core_margin            1.08
set slice_channel          10.0
set slice_grid_x           0.432
set slice_grid_y           4.32
set row_height             0.27
set site_width             0.054

# -----------------------------------------------------------------------------
# Macros and groups
# -----------------------------------------------------------------------------

set macro_halo             1.08
set file_macro_channel     3.24
set west_group_width       60.0
set west_group_pattern     {^u_txn_channel[./]}
set north_port_channel     2.16

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_vertical     M5
set pin_layer_horizontal   M4
set pin_min_pitch          0.096
set centre_port_span       90.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width             0.018
set strap_m5_width         0.12
set strap_m5_pitch         4.32
set strap_m6_width         0.288
set strap_m6_pitch         8.64
# 27 straps a slice step would match the slices' stripe pitch best, but
# would put a strap 0.04 um outside each slice edge, where the channel's M6
# straps then end too close to the slice
set straps_per_slice_step  28
set strap_m7_width         0.544
set strap_m7_spacing       0.096
set centre_strap_gap       0.256
set strap_m8_width         1.6
set strap_m9_width         1.6
# Wide M8 and M9 need 1.0 um between straps
set strap_m9_spacing       1.04
set m6_m7_cut_pitch        0.078
set m8_m9_cut_pitch        0.114
set power_pin_layer        M9
set macro_strap_m5_pitch   2.16

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set min_routing_layer      M2
set max_routing_layer      M7
set min_clock_layer        M4
set max_clock_layer        M7
set clock_wire_layer       M5

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_cell               TAPCELL_ASAP7_75t_R
set tap_distance           25

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_gate_cell         AND2x2_ASAP7_75t_R
set scan_port_buffer       BUFx4_ASAP7_75t_R
set all_chains             72
set scan_chains            8
set scan_balance           0.05

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density          0.60
set setup_margin           0
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# -----------------------------------------------------------------------------
# Sign-off margins
# -----------------------------------------------------------------------------

set derate                 0.05
set macro_derate           0.10
set hold_margin            5
set hold_cells             {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cts_setup_margin       5

# -----------------------------------------------------------------------------
# Clock trunk
# -----------------------------------------------------------------------------

set trunk_buffer           BUFx16f_ASAP7_75t_SL
set trunk_spacing          100.0
set trunk_depth            4.0
set trunk_layers           M6-M7
set clock_rule             CLOCK_DOUBLE

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_buffer           BUFx12f_ASAP7_75t_SL
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_max_skew         20
# The pad buffers are of the slices' tree's flavour, so that the balance
# found at the slow corner holds at the fast one (RVT pads left the top's
# registers 25 ps ahead of the slices' at FF)
set clock_pad_buffer       BUFx4f_ASAP7_75t_SL
# The store channel passes the top with a port buffer and wire, and its
# hold into the slices rests on the strip's registers, which set the block's
# reference, clocking no earlier than the slices. With the lower slice, the
# strip balanced on the slices at SS left that hold at -1.9 ps at FF (run 27),
# where the strip's paths to and from the slices hold 47 ps of hold and
# 100 ps of setup. The strip's registers lag the slices by 8 ps at SS.
set clock_top_lag          8
set clock_pad_least        5
set clock_pad_trims        {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
                            BUFx6f_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Global and detailed routing
# -----------------------------------------------------------------------------

set stub_clearance         0.1
set route_adjustment       {}
set route_setup_margin     0
set route_end_iteration    64

# -----------------------------------------------------------------------------
# Fill and GDS
# -----------------------------------------------------------------------------

set filler_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set empty_layouts          {fake(ram|regfile).*}
