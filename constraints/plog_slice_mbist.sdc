# -----------------------------------------------------------------------------
# plog_slice_mbist.sdc: slice partition, memory BIST mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 740 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# BIST running
# -----------------------------------------------------------------------------

# Test mode off, so the BIST compare sees real read data
set_case_analysis 0 [get_ports test_mode]

# Scan enable low, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# The BIST busy register is left free, unlike in func. Both ports of every
# wrapper are then timed at the core clock, and so are the busy register's
# own paths to every wrapper's select, which no other mode times.

source constraints/plog_slice_interfaces.sdc
