# -----------------------------------------------------------------------------
# cts.tcl: slice clock tree and timing repair after it
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/scan.tcl

load_stage place
define_stage_scenes

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

set detached [detach_macro_clocks clk]
create_clock_rule $clock_rule

# Gate copies would change the netlist that equivalence compares, so the
# gates stay as synthesized
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none -no_gate_clones

hang_macro_clocks $detached clk
rule_clock_trunk $clock_rule
detailed_placement

# Shift neighbours on one leaf need no hold buffers
stitch_scan_chains_by_leaf $scan_chains

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

read_built_constraints
estimate_parasitics -placement
report_clock_latency -digits 1

repair_design
# The repair went by the worst end and left 67 input ends short after the
# tree (bist_start to the BIST fail bits, cfg_base; -35.7 ps). It now goes on
# to close those within reach.
close_reachable_ends
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

# -----------------------------------------------------------------------------
# Legalize and save
# -----------------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts
save_stage cts
