# -----------------------------------------------------------------------------
# route.tcl: corners, derates and constraints after the tree
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# load_stage reads the slow libraries alone. The fast ones are added here and
# each set becomes a scene, so that repair sees setup at SS and hold at FF.
proc define_stage_scenes {} {
  global lib_dir macro_masters
  set macro_libraries [lmap master $macro_masters {set master $lib_dir/$master.lib}]
  set slow [concat [cell_libraries SS] $macro_libraries]
  set fast [concat [cell_libraries FF] $macro_libraries]
  foreach file [cell_libraries FF] {
    read_liberty $file
  }
  define_scene slow -liberty $slow
  define_scene fast -liberty $fast
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The layout constraints carry no derates, while sign-off times every mode
# with 5% on cells and wires and 10% on the typical-only macro views. The
# stages after placement repair against the same figures.
proc set_signoff_derates {} {
  global derate macro_derate macro_masters
  set early [expr {1.0 - $derate}]
  set late [expr {1.0 + $derate}]
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $early $kind
    set_timing_derate -late $late $kind
  }
  set macros [get_lib_cells [lmap master $macro_masters {set master */$master}]]
  set_timing_derate -early [expr {1.0 - $macro_derate}] -cell_delay $macros
  set_timing_derate -late [expr {1.0 + $macro_derate}] -cell_delay $macros
}

# Register clock pin nearest a corner's mean arrival, as the sign-off
# constraints choose it in a session that holds that corner alone, by its
# full name. The arrivals come from the constraint helper that the interface
# constraints source, so they have been read, and the wires have parasitics.
proc nearest_mean_register {clock scene} {
  set arrivals [dict get [::clock_arrival::sinks $clock] $scene]
  set mean [::clock_arrival::mean $arrivals]
  set best ""
  set best_gap ""
  dict for {pin time} $arrivals {
    set gap [expr {abs($time - $mean)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $pin
      set best_gap $gap
    }
  }
  return [get_full_name $best]
}

# Once the tree stands, the port budgets count from the registers' mean
# arrival, which the constraints find only when they are read again
proc read_built_constraints {} {
  global build
  set ::clock_tree_built 1
  read_sdc $build/synth/synth.sdc
  set_propagated_clock [all_clocks]
  set_signoff_derates
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Entries of a congestion or violation report written by the router
proc report_entries {file} {
  if {![file exists $file]} {
    error "router report $file is missing"
  }
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc add_stage_figure {key value} {
  dict set ::stage_figures $key $value
  puts "Figure: $key $value"
}

# -----------------------------------------------------------------------------
# Engineering change
# -----------------------------------------------------------------------------

# Placement of every standard cell, to find later what a repair added or moved
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  return $places
}

# Wires of nets on cells that are new, moved or resized since the snapshot
# are destroyed, so that the incremental route takes them up again
proc destroy_changed_wires {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] == $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Change: wires of [dict size $nets] nets taken up"
  return [dict size $nets]
}

# -----------------------------------------------------------------------------
# Hold chains on input ports
# -----------------------------------------------------------------------------

# Buffers between the given input ports and the first gate or register
proc input_chain_buffers {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach port $ports {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend found $inst
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $found
}

# Each cell goes to its SLVT twin, which has the same footprint and pins.
# Returns the number changed.
proc swap_to_slvt {insts} {
  set count 0
  foreach inst $insts {
    if {[regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
      replace_cell [$inst getName] $twin
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Layout stream
# -----------------------------------------------------------------------------

# The DEF of the stage with the cells' own layouts, as STAGE.gds. Macros whose
# names match empty_layouts have no layout and stay empty.
proc stream_layout {stage} {
  global build platform threshold_flavors macro_masters empty_layouts
  set stream [list $::env(PYTHON_EXE) scripts/stream_gds.py \
    --def $build/$stage.def --tech $platform/KLayout/asap7.lyt \
    --allow-empty $empty_layouts --out $build/$stage.gds]
  lappend stream --lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    lappend stream --lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend stream --gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
  }
  foreach master $macro_masters {
    lappend stream --lef $platform/lef/$master.lef
  }
  puts [exec {*}$stream 2>@1]
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Repair can leave an input port on a gate beside its buffer (a reset gate
# that is kept, with a hold buffer next to it). Such a port gets one buffer
# ahead of all its loads, as the electrical check asks.
proc buffer_bare_inputs {buffer_cell} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] == "CLOCK"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    if {[llength $loads] == 0} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer
    incr count
  }
  puts "Ports: $count inputs buffered again"
}
