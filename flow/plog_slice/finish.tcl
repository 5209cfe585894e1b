# -----------------------------------------------------------------------------
# finish.tcl: slice fill, final timing and GDS
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/route.tcl

load_stage route
define_stage_scenes
read_built_constraints

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# -----------------------------------------------------------------------------
# Final timing
# -----------------------------------------------------------------------------

# The DEF goes out ahead of extraction, which drops the router's patches
save_stage finish
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish.spef
read_spef $build/finish.spef
report_stage finish

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

stream_layout finish
