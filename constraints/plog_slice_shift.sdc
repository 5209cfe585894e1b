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
# Port budgets
# -----------------------------------------------------------------------------

# The top's registers and wires drive the slice pins alike in every mode, so
# the early budgets are the functional ones, and the late budget of every port
# is the tester's, with room for the top level's wiring
source constraints/plog_slice_interfaces.sdc
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  {*}$core -max 3500 $inputs
set_input_delay  {*}$core -min 0    [get_ports test_mode]
set_output_delay {*}$core -max 3500 [all_outputs]
