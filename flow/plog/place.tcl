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

# Shift paths
# Scan data moves only in shift mode, where clk runs at 10 ns and the shift
# mode's constraints time it. The top's chains cross between the strip's
# groups, so the layout gives their scan inputs ten core cycles for setup and
# keeps their hold check.
set_multicycle_path -setup 10 -to [get_pins */SI]
set_multicycle_path -hold  9  -to [get_pins */SI]

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------

# The clock stays ideal until the tree is built
global_placement -timing_driven -skip_initial_place -density $place_density

# Legalize ahead of repair. The strip's regions move cells by up to 300 um in
# legalization, which undid a repair made on the global placement.
detailed_placement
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

# Legalization can leave a long strip net on a small driver, so repair runs
# once more on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage place
save_stage place
