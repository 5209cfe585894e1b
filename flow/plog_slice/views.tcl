# -----------------------------------------------------------------------------
# views.tcl: slice abstract and timing view for the top
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl

# One corner per session, because a session with several corners writes the
# slow clock-to-output into the fast view and hides hold misses at the top
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit_corner [dict get {slow SS fast FF typical TT} $corner]

# The stage that make names, else the latest that has been written
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
} else {
  foreach stage {eco finish route cts place} {
    if {[file exists $build/$stage.odb]} {
      break
    }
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
read_sdc $views/views_$corner.sdc
set_wire_values

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$stage in {cts route finish eco}} {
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
  # Layers M1 to M6 are closed over the whole slice, and the top routes over
  # it on M7 and above
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog $views/$level.v
  # The stage's layout joins the hand-off views, and the top merges it
  file copy -force $build/$stage.gds $views/$level.gds
  file mtime $views/$level.gds [clock seconds]
}
