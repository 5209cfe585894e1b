# -----------------------------------------------------------------------------
# plog_slice_layout.sdc: slice constraints for synthesis and layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 740 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# Test mode off. scan_en and the BIST select stay free, so that one run
# repairs the functional, BIST and shift paths together at the core clock.
set_case_analysis 0 [get_ports test_mode]

source constraints/plog_slice_interfaces.sdc
