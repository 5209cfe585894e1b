# -----------------------------------------------------------------------------
# finish.tcl: top fill, final timing and merged GDS
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/lib/trunk.tcl
source flow/plog/constraints.tcl

load_stage route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
define_top_scenes
read_top_constraints 0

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

# The database and DEF go out ahead of extraction, which drops the router's
# patches, so nothing is saved after it
save_stage finish
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish.spef
read_spef $build/finish.spef
read_top_constraints
report_stage finish
