# -----------------------------------------------------------------------------
# plog_slice_interfaces.sdc: slice port budgets, drivers and derates
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Each is the
# time spent outside the slice, late (max) and early (min), as the routed top
# measured it with 20% margin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The early input budgets are kept for the repair stage, which counts them
# from its own reference register
set ::input_early_budgets {}

proc input_budget {late early ports} {
  set_input_delay {*}$::core -max $late  $ports
  set_input_delay {*}$::core -min $early $ports
  lappend ::input_early_budgets $early $ports
}

proc output_budget {late early ports} {
  set_output_delay {*}$::core -max $late  $ports
  set_output_delay {*}$::core -min $early $ports
}

# North: store channel, release and writeback done. The top passes the store
# channel and writeback done with a port buffer and wire alone, and the slice
# pads their hold before its landing registers, so their early budget covers
# the skew and derate between the top's reference registers and the slice's.
#             late  early
input_budget  400   -45   [get_ports {st_valid st_prior st_data* st_mask* st_line* st_id*}]
output_budget 410   -10   [get_ports st_ready]
output_budget 380   -10   [get_ports {rl_valid rl_mask*}]
input_budget  380   -40   [get_ports {wb_valid wb_id*}]

# South: log port and persist acknowledge
input_budget  270     5   [get_ports lg_credit]
output_budget 300     5   [get_ports {lg_valid lg_data* lg_addr* lg_tag*}]
input_budget  200     0   [get_ports {ak_valid ak_tag*}]

# South: tracker
input_budget  480    40   [get_ports {trk_begin_* trk_end_* trk_release_* trk_trunc_valid trk_trunc_mask* trk_persist*}]
output_budget 510    -5   [get_ports {trk_done_* trk_wb_* trk_trunc_done_*}]

# South: reset, configuration, status and BIST
input_budget  460    10   [get_ports rst_n]
input_budget  540    30   [get_ports cfg_*]
output_budget 400    -5   [get_ports sts_*]
input_budget  460    35   [get_ports bist_start]
output_budget 420    20   [get_ports {bist_busy bist_done bist_fail*}]

# South: scan ports outside shift mode, where the tester holds them idle; the
# shift mode's constraints budget them at the scan clock
input_budget  400     0   [get_ports {scan_in* scan_en}]
output_budget 400     0   [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so they carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
