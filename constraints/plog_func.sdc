# -----------------------------------------------------------------------------
# plog_func.sdc: top level, functional mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 740   [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Test and BIST held off
# -----------------------------------------------------------------------------

# Test mode off: the APB domain runs on apb_clk, the reset synchronizers are
# in use and every wrapper passes the macro's own read data
set_case_analysis 0 [get_ports test_mode]

# Scan enable low, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# BIST idle: the busy register drives the BIST select of both table files,
# and its inverting output (QN) high parks them on the functional port
set_case_analysis 1 [get_pins u_bist.u_march.busy*/QN]

source constraints/plog_interfaces.sdc
