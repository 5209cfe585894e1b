# -----------------------------------------------------------------------------
# flat_timing.tcl: timing across the slice boundary, both levels flat
# -----------------------------------------------------------------------------

# OpenROAD passes no arguments to a script, so the inputs come by environment:
#   FLAT_MODE (func, mbist or shift), FLAT_CORNER (slow or fast),
#   FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_SPEF
#   (the SPEF files may be left empty for a trial without parasitics),
#   FLAT_REPORT (the report file).
# Every missing input, empty result or unread figure ends the run with an
# error, so that a check built on it cannot pass by default.

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

set mode        [need FLAT_MODE]
set corner      [need FLAT_CORNER]
set top_netlist [need FLAT_TOP_NETLIST]
set slice_netlist [need FLAT_SLICE_NETLIST]
set report_file [need FLAT_REPORT]
set top_spef    [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set slice_spef  [expr {[info exists ::env(FLAT_SLICE_SPEF)] ? $::env(FLAT_SLICE_SPEF) : ""}]

foreach file [list $top_netlist $slice_netlist constraints/plog_$mode.sdc constraints/plog_slice_$mode.sdc] {
  if {![file readable $file]} {
    error "flat timing: cannot read $file"
  }
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]

foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${kit_corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${kit_corner}_nldm_220123.lib
}
foreach master {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$master.lib
}

# OpenROAD builds its database from the LEF views, and the slice's own
# netlist stands in for its timing view
set lef_dir $flow_home/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$master.lef
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier plog

set slices {}
foreach inst [get_cells u_slice*] {
  set name [get_full_name $inst]
  if {[string first / $name] < 0} {
    lappend slices $name
  }
}
if {[llength $slices] != 4} {
  error "flat timing: [llength $slices] slice instances, 4 expected"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets in the SDC count from the mean clock arrival, which needs
# the built tree
set ::clock_tree_built 1
read_sdc constraints/plog_$mode.sdc

# The slice's own case analysis, repeated on each copy
set slice_sdc [open constraints/plog_slice_$mode.sdc]
set repeated 0
foreach line [split [read $slice_sdc] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_pins\s+(\S+)\]} $line -> value pattern]} {
    foreach slice $slices {
      set_case_analysis $value [get_pins $slice/$pattern]
      incr repeated
    }
  }
}
close $slice_sdc
puts "Flat timing: $repeated case analyses repeated in the slices"

# -----------------------------------------------------------------------------
# Parasitics and clocks
# -----------------------------------------------------------------------------

if {$slice_spef ne ""} {
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
if {$top_spef ne ""} {
  read_spef $top_spef
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Mean clock arrival at each slice's registers
# -----------------------------------------------------------------------------

# Every twentieth register of a slice, midway between early and late
proc mean_arrival {slice} {
  set sum 0.0
  set count 0
  set index 0
  foreach pin [get_pins $slice/*/CLK] {
    if {[incr index] % 20} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$rise eq "" || $early eq ""} {
      continue
    }
    if {![finite $rise] || ![finite $early]} {
      continue
    }
    set sum [expr {$sum + ($rise + $early) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "flat timing: no clock arrival read in $slice"
  }
  return [expr {$sum / $count}]
}

# -----------------------------------------------------------------------------
# Paths across the boundary
# -----------------------------------------------------------------------------

# A time that no constraint bounds reads as infinite
proc show {value} {
  return [expr {[finite $value] ? [format %.1f $value] : "unconstrained"}]
}

set period [get_property [lindex [get_clocks clk] 0] period]
set groups {st_* rl_* wb_* lg_* ak_* trk_* cfg_* sts_* bist_* rst_n scan_*}

# Where a path crosses the boundary, as an offset from the slice's mean clock
# arrival. Path points are leaf pins, so an input is read at the first pin
# inside the slice and an output at the last. An input's use is its arrival
# there. An output's is the time that the top takes after the pin: for setup
# the period less the required time, for hold the negative of the required
# time, which are the output delays that the slice would need.
proc boundary_use {path slice direction kind mean period} {
  set inside {}
  foreach point [get_property $path points] {
    set inner [string match $slice/* [get_full_name [get_property $point pin]]]
    lappend inside [list $inner $point]
  }
  set crossing ""
  for {set index 1} {$index < [llength $inside]} {incr index} {
    lassign [lindex $inside [expr {$index - 1}]] before before_point
    lassign [lindex $inside $index] after after_point
    if {$direction eq "in" && !$before && $after} {
      set crossing $after_point
    } elseif {$direction eq "out" && $before && !$after} {
      set crossing $before_point
    }
  }
  if {$crossing eq ""} {
    error "flat timing: no boundary point on the worst $kind path through $slice ($direction)"
  }
  set time [get_property $crossing [expr {$direction eq "in" ? "arrival" : "required"}]]
  if {![finite $time]} {
    return "unconstrained"
  }
  if {$direction eq "in"} {
    return [format %.1f [expr {$time - $mean}]]
  } elseif {$kind eq "setup"} {
    return [format %.1f [expr {$period + $mean - $time}]]
  }
  return [format %.1f [expr {$mean - $time}]]
}

set out [open $report_file w]
puts $out [format "# flat timing, mode %s, corner %s, clk period %.1f ps" $mode $corner $period]
puts $out [format "%-9s %-7s %-6s %10s %10s %12s %12s" slice group kind setup_ps hold_ps setup_use_ps hold_use_ps]

foreach slice $slices {
  set mean [mean_arrival $slice]
  puts $out [format "# %s mean clock arrival %.1f ps" $slice $mean]
  foreach group $groups {
    foreach direction {in out} {
      set selected [get_pins -quiet $slice/$group -filter "direction == [expr {$direction eq {in} ? {input} : {output}}]"]
      if {![llength $selected]} {
        continue
      }
      set setup_end [lindex [find_timing_paths -through $selected -path_delay max -group_path_count 1] 0]
      set hold_end [lindex [find_timing_paths -through $selected -path_delay min -group_path_count 1] 0]
      if {$setup_end eq "" || $hold_end eq ""} {
        puts $out [format "%-9s %-7s %-6s %10s %10s %12s %12s" $slice $group $direction none none none none]
        continue
      }
      puts $out [format "%-9s %-7s %-6s %10s %10s %12s %12s" $slice $group $direction \
        [show [get_property $setup_end slack]] [show [get_property $hold_end slack]] \
        [boundary_use $setup_end $slice $direction setup $mean $period] \
        [boundary_use $hold_end $slice $direction hold $mean $period]]
    }
  }
}

# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------

puts $out [format "worst_setup_ps %.1f" [sta::worst_slack -max]]
puts $out [format "worst_hold_ps %.1f" [sta::worst_slack -min]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
close $out

set detail [file rootname $report_file].paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $detail
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $detail
puts "Flat timing: written $report_file and $detail"
