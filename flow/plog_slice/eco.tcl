# -----------------------------------------------------------------------------
# eco.tcl: timing repair on the finished slice
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/route.tcl

load_stage finish
define_stage_scenes
read_built_constraints
read_spef $build/finish.spef

# -----------------------------------------------------------------------------
# Need
# -----------------------------------------------------------------------------

# A finished slice that meets its triggers keeps finish as its last stage
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Change: setup %.1f ps, hold %.1f ps on extracted wires" $setup_slack $hold_slack]
if {$setup_slack >= $eco_setup_trigger && $hold_slack >= $eco_hold_trigger} {
  puts "Change: none needed"
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
set before [cell_places]
global_route -start_incremental
if {$setup_slack < $eco_setup_trigger} {
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
destroy_changed_wires $before
global_route -end_incremental

# -----------------------------------------------------------------------------
# Route and fill
# -----------------------------------------------------------------------------

close [open $build/reports/eco_drc.rpt w]
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration
add_stage_figure router_violations [report_entries $build/reports/eco_drc.rpt]
add_stage_figure antenna_violations [check_antennas -report_file $build/reports/eco_antenna.rpt]

filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# -----------------------------------------------------------------------------
# Save, time and stream
# -----------------------------------------------------------------------------

save_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage eco
stream_layout eco
