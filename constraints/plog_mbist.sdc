# -----------------------------------------------------------------------------
# plog_mbist.sdc: top level, memory BIST mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 740   [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# BIST running
# -----------------------------------------------------------------------------

# Test mode off: the APB domain runs on apb_clk and the BIST compare sees
# real read data
set_case_analysis 0 [get_ports test_mode]

# Scan enable low, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# BIST busy: its inverting output (QN) low selects the BIST port of both table
# files, so the March paths into them are timed at the core clock
set_case_analysis 0 [get_pins u_bist.u_march.busy*/QN]

source constraints/plog_interfaces.sdc
