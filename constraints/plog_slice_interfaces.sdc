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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc input_budget {ps ports} {
  set_input_delay {*}$::core -max $ps $ports
  set_input_delay {*}$::core -min 0 $ports
}

proc output_budget {ps ports} {
  set_output_delay {*}$::core -max $ps $ports
  set_output_delay {*}$::core -min 0 $ports
}

# North: store channel, release and writeback done
input_budget  350 [get_ports {st_valid st_prior st_data* st_mask* st_line* st_id*}]
output_budget 350 [get_ports st_ready]
output_budget 320 [get_ports {rl_valid rl_mask*}]
input_budget  320 [get_ports {wb_valid wb_id*}]

# South: log port and persist acknowledge
output_budget 250 [get_ports {lg_valid lg_data* lg_addr* lg_tag*}]
input_budget  150 [get_ports {lg_credit ak_valid ak_tag*}]

# South: tracker
input_budget  300 [get_ports {trk_begin_* trk_end_* trk_release_* trk_trunc_valid trk_trunc_mask*}]
output_budget 350 [get_ports {trk_done_* trk_wb_* trk_trunc_done_*}]

# South: reset, configuration, status and BIST
input_budget  400 [get_ports {rst_n cfg_* bist_start}]
output_budget 400 [get_ports {sts_* bist_busy bist_done bist_fail*}]

# South: scan ports outside shift mode
input_budget  400 [get_ports {scan_in* scan_en}]
output_budget 400 [get_ports scan_out*]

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
