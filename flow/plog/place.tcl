# -----------------------------------------------------------------------------
# place.tcl: top placement, scan stitching and timing repair
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/scan.tcl

load_stage floorplan

# -----------------------------------------------------------------------------
# First placement and scan chains
# -----------------------------------------------------------------------------

global_placement -density $place_density
stitch_scan_chains $scan_chains

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------

# The clock stays ideal until the tree is built
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# Repair leaves a net under case analysis unbuffered, so test_mode is freed
# while the design is repaired, to get its buffer tree to every wrapper
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin

# -----------------------------------------------------------------------------
# Legalize and save
# -----------------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement
report_stage place
save_stage place
