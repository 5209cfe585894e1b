# -----------------------------------------------------------------------------
# plog_slice_func.sdc: slice partition, functional mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 740 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Test and BIST held off
# -----------------------------------------------------------------------------

# Test mode off, so every wrapper passes the macro's own read data
set_case_analysis 0 [get_ports test_mode]

# Scan enable low, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# BIST idle: the busy register drives every wrapper's BIST select, and its
# inverting output (QN) high parks each select on the functional port
set_case_analysis 1 [get_pins u_bist.u_march.busy*/QN]

source constraints/plog_slice_interfaces.sdc
