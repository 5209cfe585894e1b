# -----------------------------------------------------------------------------
# plog_slice_shift.sdc: slice partition, scan shift and capture
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# Test mode on: macro read data comes from the bypass registers. scan_en
# stays free, so both the shift paths and the capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port from the tester, with room for the top level's wiring
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay  {*}$core -max 3500 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 3500 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]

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
