# -----------------------------------------------------------------------------
# repair.tcl: repair settings of laypnr beyond OpenROAD's own options
# -----------------------------------------------------------------------------
# The layout scripts call these procedures, so that they keep to OpenROAD's
# commands and another router can take the steps by changes here alone.

# Setup repair that goes on where the worst end stays missed, closing the
# ends within reach (laypnr's set_opt_config -close_reachable)
proc close_reachable_ends {} {
  set_opt_config -close_reachable 1
}

# The same, with area priced at PERCENT of a percent of the period, for a
# level whose cells fill a small part of its room (-area_per_period)
proc price_area_low {percent} {
  set_opt_config -area_per_period $percent -close_reachable 1
}

# Hold repair of the endpoints that still miss MARGIN alone, each padded to
# the margin and not beyond it (-hold_beyond 0 -hold_missed_only)
proc repair_hold_to_margin {margin} {
  repair_timing -hold -hold_margin $margin -hold_beyond 0 -hold_missed_only
}
