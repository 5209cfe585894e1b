# -----------------------------------------------------------------------------
# plog_layout.sdc: top-level constraints for synthesis and layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 740   [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# Test mode off. scan_en and the BIST select stay free, so that one run
# repairs the functional, BIST and shift paths together at the core clock.
set_case_analysis 0 [get_ports test_mode]

source constraints/plog_interfaces.sdc
