# -----------------------------------------------------------------------------
# route.tcl: top global and detailed routing
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/lib/trunk.tcl
source flow/plog/constraints.tcl

load_stage cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
define_top_scenes
read_top_constraints 0

# -----------------------------------------------------------------------------
# Supply stubs over the slice pins
# -----------------------------------------------------------------------------

# The grid's M5 stubs in the north port channel stand on the tracks of some
# of the slices' north pins and end 0.13 um above them. Such a pin can then
# only be reached by a via that lands inside the slice's M6 obstruction. The
# stubs within a spacing of a slice pin are taken out with their vias, and
# the other stubs still tie the channel's rails to the M6 strap.
set block [ord::get_db_block]
set clearance [dbu $stub_clearance]
set pin_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] != "plog_slice"} {
    continue
  }
  set slice_top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMax] == $slice_top} {
      lappend pin_spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}

set stubs 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set boxes [$swire getWires]
    set cleared {}
    foreach box $boxes {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M5" || [$box yMin] < $slice_top || [$box yMin] > $slice_top + [dbu 1.0]} {
        continue
      }
      foreach span $pin_spans {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
          lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          break
        }
      }
    }
    set doomed {}
    foreach box $boxes {
      foreach stub $cleared {
        lassign $stub x_min y_min x_max y_max
        if {[$box xCenter] >= $x_min && [$box xCenter] <= $x_max && [$box yCenter] >= $y_min && [$box yCenter] <= $y_max
            && [$box getDX] <= $x_max - $x_min + $clearance} {
          lappend doomed $box
          break
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
    incr stubs [llength $cleared]
  }
}
puts "Supply: $stubs M5 stubs cleared over [llength $pin_spans] slice pins"
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report only when there is congestion
close [open $build/reports/congestion.rpt w]
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
read_top_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $route_setup_margin
# Hold repair may use the kit's delay cells, which the placement's list
# bars. One of them takes the place of two to four buffers in the north port
# channel, where the store channel's hold repair puts its cells.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

global_route -start_incremental
close [open $build/reports/congestion_repair.rpt w]
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
add_stage_figure route_overflow [report_entries $build/reports/congestion_repair.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The strip is mostly free space. Filled with the two narrow filler cells
# alone it held 2.6 million of them, nearly three quarters of the database
# (run 45). Decap cells now take the free space first, before detailed
# routing, so that the router sees their first-metal shapes. The filler
# cells fill the odd sites that the decap cells' even widths leave.
filler_placement [concat {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                          DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*} $filler_cells]

close [open $build/reports/route_drc.rpt w]
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
add_stage_figure router_violations [report_entries $build/reports/route_drc.rpt]
add_stage_figure antenna_violations [check_antennas -report_file $build/reports/antenna.rpt]

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage route
save_stage route
