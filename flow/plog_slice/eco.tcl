# -----------------------------------------------------------------------------
# eco.tcl: hold repair on the finished slice, as sign-off times its ports
# -----------------------------------------------------------------------------
# The last stage of the slice. It always writes eco.*: a copy of finish when
# nothing needs repair, else the repaired, rerouted and refilled layout.

source flow/lib/setup.tcl
source flow/lib/route.tcl

# Budgets count from a register that the constraints choose by its arrival,
# so they are read once the extracted wires are
load_stage finish
define_stage_scenes
read_spef $build/finish.spef
read_built_constraints

# -----------------------------------------------------------------------------
# Port hold at the fast corner
# -----------------------------------------------------------------------------

# Sign-off times each corner in a session of its own, so its input budgets
# count from the register nearest the fast corner's mean arrival. A session
# with both corners takes one register for both, which read the scan and
# store inputs 11 ps better at the fast corner. Hold from the inputs is judged
# here against the fast corner's own reference, each port's early budget less
# an allowance for the difference between this extraction and sign-off's (5 to
# 9 ps read on these paths in the slice's first whole sign-off run).
set reference [nearest_mean_register clk fast]
puts "Change: fast reference $reference"
set inputs [all_inputs -no_clocks]
foreach {early ports} $::input_early_budgets {
  set_input_delay -clock clk -reference_pin [get_pins $reference] -min [expr {$early - $eco_port_hold_allowance}] $ports
}

# -----------------------------------------------------------------------------
# Need
# -----------------------------------------------------------------------------

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Change: setup %.1f ps, hold %.1f ps with the port allowance" $setup_slack $hold_slack]
set repair [expr {$setup_slack < $eco_setup_trigger || $hold_slack < $eco_hold_margin}]

# -----------------------------------------------------------------------------
# Repair, route and fill
# -----------------------------------------------------------------------------

if {$repair} {
  remove_fillers
  set before [cell_places]
  global_route -start_incremental
  # Repaired on global routes with 3 ps in hand, since the routed and
  # extracted paths of the slice of commit a67a71f came out up to 0.8 ps
  # worse than these estimates (-0.7 ps on the tracker outputs at 0)
  if {$setup_slack < $eco_setup_trigger} {
    repair_timing -setup -setup_margin 3
  }
  repair_timing -hold -hold_margin $eco_hold_margin

  # The store and writeback inputs have a window of a few ps between setup
  # at SS and hold at FF. Their hold chains go to SLVT, whose delay at SS is
  # about 1.7 times that at FF against 1.9 for RVT, and are padded again
  # where the faster cells leave hold short.
  set landing_ports [get_ports {st_* wb_*}]
  for {set round 0} {$round < 4} {incr round} {
    set swapped [swap_to_slvt [input_chain_buffers $landing_ports]]
    puts "Change: $swapped store and writeback input buffers to SLVT"
    if {$swapped == 0} {
      break
    }
    repair_hold_to_margin $eco_hold_margin
  }
  detailed_placement
  check_placement
  destroy_changed_wires $before
  global_route -end_incremental

  close [open $build/reports/eco_drc.rpt w]
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration
  add_stage_figure router_violations [report_entries $build/reports/eco_drc.rpt]
  add_stage_figure antenna_violations [check_antennas -report_file $build/reports/eco_antenna.rpt]

  filler_placement $filler_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
} else {
  puts "Change: none needed"
}

# -----------------------------------------------------------------------------
# Save, time and stream
# -----------------------------------------------------------------------------

# The stage report reads the constraints as the other stages do
save_stage eco
if {$repair} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
} else {
  file copy -force $build/finish.spef $build/eco.spef
}
read_spef $build/eco.spef
read_built_constraints
report_checks -from $inputs -path_delay min -digits 1
report_stage eco
stream_layout eco
