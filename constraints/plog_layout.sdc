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

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# scan_en switches only in shift mode, where clk runs at 10 ns, and the shift
# mode's constraints time it at that period. Layout gives it ten core cycles
# for setup, so its buffer tree is built without upsizing every register's
# path, and keeps its hold check.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]

# The scan data inputs of the east slices' chains cross the whole block to
# the west edge. The functional and BIST modes leave their setup untimed
# (scan_en at 0 leaves every SI pin unselected) and shift mode times them
# at 10 ns, so layout gives them ten core cycles and keeps their hold.
set_multicycle_path -setup 10 -from [get_ports scan_in*]
set_multicycle_path -hold  9  -from [get_ports scan_in*]
