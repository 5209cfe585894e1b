# -----------------------------------------------------------------------------
# views.tcl: top abstract, timing views, netlist and parasitics
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl

# One corner per session, because a session with several corners writes the
# slow clock-to-output into the fast view
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit_corner [dict get {slow SS fast FF typical TT} $corner]

foreach stage {eco finish route cts place} {
  if {[file exists $build/$stage.odb]} {
    break
  }
}
puts "Views: $level $corner corner from $stage"

set views $build/views
file mkdir $views

# -----------------------------------------------------------------------------
# Database and constraints
# -----------------------------------------------------------------------------

read_libraries $kit_corner
read_db $build/$stage.odb

write_view_constraints $build/synth/synth.sdc $views/views_$corner.sdc
set ::clock_tree_built [expr {$stage != "place"}]
read_sdc $views/views_$corner.sdc
set_wire_values

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$stage != "place"} {
  set_propagated_clock [all_clocks]
}
# The kit has one set of extraction rules, so each corner's SPEF holds the
# same values, and the timer sees them only once they are read back
if {$stage in {route finish eco}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${level}_$corner.spef
  read_spef $views/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog $views/$level.v
  # The merged layout joins the hand-off views
  file copy -force $build/$stage.gds $views/$level.gds
  file mtime $views/$level.gds [clock seconds]
}
