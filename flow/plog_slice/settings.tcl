# -----------------------------------------------------------------------------
# settings.tcl: layout settings of the slice partition
# -----------------------------------------------------------------------------

set hardened_blocks        {}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set core_utilization       0.62
# The specification's goal on the slice's die area (um2). The core's height
# is cut from the utilization's square in steps of four rows until the die
# meets it; a core 0.54 um narrower and lower left 839 router faults on M4
# to M6, and one 1.08 um narrower and lower routed clean.
set die_area_goal          51600
set core_height_step       1.08
set core_aspect            1.0
set core_margin            1.08
set row_height             0.27
set site_width             0.054

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macro_halo             1.08
set data_macro_channel     5.4
set file_macro_channel     3.24
set way_files_from_north   10.8
set header_files_from_south 10.8
set file_pair_gap          16.2
set data_macro_gap         0.096
set header_file_shift      -0.024
set track_period           0.432

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_vertical     M5
set pin_layer_horizontal   M4
set pin_min_pitch          0.096
set clock_pin_gap          2.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width             0.018
set strap_m5_width         0.12
set strap_m5_pitch         4.32
set strap_m6_width         0.288
set strap_m6_pitch         8.64
set power_pin_layer        M6
set macro_strap_m5_pitch   2.16

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set min_routing_layer      M2
set max_routing_layer      M6
set min_clock_layer        M4
set max_clock_layer        M6
set clock_wire_layer       M5

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_cell               TAPCELL_ASAP7_75t_R
set tap_distance           25

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains            16
set scan_balance           0.05

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The kit-cell test muxes added about 3,400 cells beside the macros, and at
# 0.70 the logic west of the data files left one gcell edge a track over on
# global routes after the repair. The core four rows lower left one edge a
# track over at 0.66, east of the centre at the second bank's height.
set place_density          0.64
set setup_margin           0
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# -----------------------------------------------------------------------------
# Sign-off margins
# -----------------------------------------------------------------------------

set derate                 0.05
set macro_derate           0.10
set hold_margin            12
set cts_setup_margin       5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_buffer           BUFx12f_ASAP7_75t_SL
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_max_skew         20
set clock_rule             CLOCK_DOUBLE

# -----------------------------------------------------------------------------
# Global and detailed routing
# -----------------------------------------------------------------------------

set route_adjustment       {M2 0.25 M3 0.15 M4 0.10 M5 0.10 M6 0.0}
# Hold repair and legalization after the setup repair took up to 1.4 ps of
# the cfg_base inputs' setup (run 19), which this margin keeps in hand
set route_setup_margin     3
# Hold at FF on global routes reads up to 12 ps better than after extraction
# (99.9th percentile), and the repair stage keeps its own 5 ps above that
set route_hold_margin      17
set route_setup_floor      -10
set route_end_iteration    64
set port_buffer            BUFx4_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------

set filler_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set empty_layouts          {fake(ram|regfile).*}

# -----------------------------------------------------------------------------
# Engineering change
# -----------------------------------------------------------------------------

set eco_setup_trigger      0
set eco_hold_margin        5
# Sign-off read the store inputs 12 ps below the repair's fast-reference view,
# and their window between setup at SS and hold at FF is only a few ps wide,
# so inputs keep 1 ps of the margin rather than 5 (12 - 4 ps of allowance)
set eco_port_hold_allowance 8
