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

# The BIST busy register is left free, unlike in func. Both ports of every
# wrapper are then timed at the core clock, and so are the busy register's
# own paths to every wrapper's select, which no other mode times.

source constraints/plog_interfaces.sdc

# Scan data inputs. scan_in reaches only the SI pins of the scan flops of
# both levels, which scan_en at 0 leaves unselected. The equivalence proofs
# of the slice and of the top, each with scan_en held at 0 against RTL that
# has no scan, show that no register and no output depends on scan_in in
# this mode, so its setup paths are false. Hold stays timed. The chains of
# slices 2 and 3 cross about 900 um to the west edge, which no core cycle
# covers.
set_false_path -setup -from [get_ports scan_in*]
