# -----------------------------------------------------------------------------
# trunk.tcl: clock trunk, top tree tap and latency balance
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Cells and nets
# -----------------------------------------------------------------------------

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer centred on x, y in microns, driven by the given net. It drives a
# new net of its own name, which is returned.
proc clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output_net [clock_net ${name}_out]
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getIoType] == "INPUT"} {
      $iterm connect $input_net
    } elseif {[$mterm getIoType] == "OUTPUT"} {
      $iterm connect $output_net
    }
  }
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output_net
  return $output_net
}

# Buffers at equal steps along a straight run from one point to another,
# the last at its end. Returns the net that the last one drives.
proc clock_run {name master from to spacing input_net} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set net [clock_buffer ${name}_$step $master \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

proc move_loads {from_net to_net} {
  foreach iterm [$from_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] == "INPUT"} {
      $iterm disconnect
      $iterm connect $to_net
    }
  }
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# The trunk leaves the clock port at the root buffer, runs up into the strip
# and east to the centre of the four slice pins, and splits there as an H.
# Each arm reaches the midpoint of a pair of slices and splits again to one
# leaf buffer under each slice's clock pin. All four pins are then the same
# path length from the port, the east slice's Manhattan distance.
#   slice_pins: list of {instance pin} in slice order, west to east
# Returns the net of the tap that feeds the top's own tree.
proc build_clock_trunk {clock_port slice_pins master run_y spacing} {
  set block [ord::get_db_block]
  set ::trunk_cells {}
  set ::trunk_nets {}

  set pin_x {}
  set pin_y {}
  foreach entry $slice_pins {
    lassign $entry inst_name pin_name
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend pin_y [microns [$box yMin]]
  }
  if {[llength $pin_x] != 4} {
    error "the trunk expects four slice clock pins, not [llength $pin_x]"
  }
  set west_mid [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
  set east_mid [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
  set centre [expr {($west_mid + $east_mid) / 2}]

  # Root beside the port. Every other load of the port waits on a holding
  # net until the tap at the centre takes it.
  set port [$block findBTerm $clock_port]
  set port_net [$port getNet]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set root_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set root_y [expr {[microns [$core yMin]] + 1.0}]
  set hold_net [clock_net clock_top_hold]
  move_loads $port_net $hold_net
  lappend ::trunk_nets $port_net
  set net [clock_buffer clock_trunk_root $master $root_x $root_y $port_net]

  # Up and east to the centre. The corner of the run counts towards the
  # buffer spacing, so the first buffer sits in the run itself.
  set rise [expr {$run_y - $root_y}]
  set east [expr {$centre - $root_x}]
  set steps [expr {max(1, int(ceil(($rise + $east) / $spacing - 1e-6)))}]
  set step_length [expr {($rise + $east) / $steps}]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$step * $step_length - $rise}]
    set net [clock_buffer clock_trunk_run_$step $master [expr {$root_x + max($along, 0.0)}] $run_y $net]
  }
  set centre_net $net

  # Arms of the H and the leaves under each slice
  foreach side {west east} mid [list $west_mid $east_mid] pair {{0 1} {2 3}} {
    set arm_net [clock_run clock_trunk_$side $master [list $centre $run_y] [list $mid $run_y] $spacing $centre_net]
    foreach index $pair {
      set leaf_net [clock_buffer clock_trunk_leaf_$index $master [lindex $pin_x $index] $run_y $arm_net]
      lassign [lindex $slice_pins $index] inst_name pin_name
      [[$block findInst $inst_name] findITerm $pin_name] connect $leaf_net
    }
  }

  # Tap of the top's own tree, on the centre net beside the split
  set tap_net [clock_buffer clock_top_tap $master $centre [expr {$run_y - 1.0}] $centre_net]
  set ::trunk_cells [lrange $::trunk_cells 0 end-1]
  set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  move_loads $hold_net $tap_net
  odb::dbNet_destroy $hold_net

  puts [format "Clock: trunk of %d buffers, run at y %.2f um, centre at x %.2f um, %.1f um from the port to each slice pin" \
    [llength $::trunk_cells] $run_y $centre \
    [expr {$rise + $east + abs($centre - $west_mid) + abs($west_mid - [lindex $pin_x 0]) + [lindex $pin_y 0] - $run_y}]]
  return $tap_net
}

# Nets below the tap that a gate or mux drives towards register clock pins.
# The tree builder makes a tree only on the nets that it is given.
proc gated_clock_nets {tap_net} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set gated {}
  foreach iterm [$tap_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net == "NULL" || $net == $tap_net} {
        continue
      }
      foreach load [$net getITerms] {
        set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if {[dict exists $clock_pins [string map {\\ ""} $name]] || [dict exists $clock_pins $name]} {
          $net setSigType CLOCK
          lappend gated [$net getName]
          break
        }
      }
    }
  }
  return $gated
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# Leaf buffers of the tree below a net, reached through buffers alone, so
# that no gated branch is among them
proc tree_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {$nets != {}} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_clock_cell [$inst getMaster]]} {
          set driver [[$net getFirstOutput] getInst]
          if {[is_clock_cell [$driver getMaster]] && [lsearch -exact $leaves $driver] < 0} {
            lappend leaves $driver
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $leaves
}

# Each macro gets a copy of the nearest leaf buffer below the root net, fed
# from that buffer's input. The tree builder would otherwise put the macros
# on a tree of their own, and the nearest leaf of any kind may sit behind a
# clock gate.
proc hang_macro_clocks_below {detached root_net} {
  set block [ord::get_db_block]
  set leaves [tree_leaves $root_net]
  if {$leaves == {}} {
    error "no leaf buffers below [$root_net getName]"
  }
  set pins_by_macro [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin_name
    dict lappend pins_by_macro $inst_name $pin_name
  }
  set index 0
  dict for {inst_name pin_names} $pins_by_macro {
    set inst [$block findInst $inst_name]
    set iterms [lmap pin_name $pin_names {$inst findITerm $pin_name}]
    lassign [iterm_centre [lindex $iterms 0]] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set input_net [$iterm getNet]
        set input_pin [[$iterm getMTerm] getName]
      }
      if {[$iterm isOutputSignal]} {
        set output_pin [[$iterm getMTerm] getName]
      }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] "macro_clock_buffer_$index"]
    set net [clock_net "macro_clock_$index"]
    [$buffer findITerm $input_pin] connect $input_net
    [$buffer findITerm $output_pin] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    lassign [$best getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s on a copy of %s, %.1f um away" $inst_name [$best getName] [microns $best_distance]]
    incr index
  }
}

# -----------------------------------------------------------------------------
# Latency balance
# -----------------------------------------------------------------------------

# Value of a one-dimensional Liberty table at x, from its index and values
proc table_value {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# Earliest and latest tree delay inside a block from its clock pin, rising
# edge, at the given input slew, from the min and max clock tree path arcs
# of its timing view
proc block_clock_insertion {lib_file pin slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set templates [dict create]
  foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $lib_file"
  }
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0} {
      error "no $kind arc on $pin in $lib_file"
    }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "unreadable $kind table on $pin in $lib_file"
    }
    set values [split $values ,]
    if {$template == "scalar"} {
      lappend result [lindex $values 0]
    } else {
      lappend result [table_value [dict get $templates $template] $values $slew]
    }
  }
  return $result
}

# Midway between the early and late rising arrival, as sign-off counts it
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early == "" || $early == "INF" || $late == "" || $late == "INF"} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Mean rising arrival at the clock pins of the top's own registers
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm != "NULL" && $iterm != "" && [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [pin_arrival $pin]
    if {$arrival == ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pin has an arrival"
  }
  return [expr {$sum / $count}]
}

# Mean arrival at the slices' registers: pin arrival plus the middle of the
# block's own earliest and latest tree delay
proc mean_block_arrival {slice_pins lib_file} {
  set sum 0.0
  foreach entry $slice_pins {
    lassign $entry inst_name pin_name
    set pin [get_pins "$inst_name/$pin_name"]
    set slew [get_property $pin slew_max_rise]
    lassign [block_clock_insertion $lib_file $pin_name $slew] early late
    set sum [expr {$sum + [pin_arrival $pin] + ($early + $late) / 2}]
  }
  return [expr {$sum / [llength $slice_pins]}]
}

# Buffers put in at the root of the top's tree, one at a time, until its
# registers' mean arrival comes within half a step of the slices' plus the
# given lag. The last one
# then takes whichever of the trim cells comes nearest.
proc pad_tree_root {tap_net master location slice_pins lib_file lag least trims} {
  set index 0
  set last ""
  while 1 {
    estimate_parasitics -placement
    set short [expr {[mean_block_arrival $slice_pins $lib_file] + $lag - [mean_register_arrival]}]
    if {$index > 0} {
      if {$short < ($last_short - $short) / 2} {
        break
      }
    } elseif {$short <= $least} {
      break
    }
    if {$index >= 40} {
      error "tree root padding did not reach the slices' arrival"
    }
    set last_short $short
    set last [insert_buffer -net [$tap_net getName] -buffer_cell $master -location $location \
      -buffer_name clock_pad_$index -net_name clock_pad_${index}_out]
    incr index
  }

  if {$last != ""} {
    set inst $last
    if {[catch {$inst getMaster}]} {
      set inst [sta::sta_to_db_inst $last]
    }
    set best [[$inst getMaster] getName]
    set best_short $short
    foreach trim $trims {
      $inst swapMaster [[ord::get_db] findMaster $trim]
      estimate_parasitics -placement
      set short [expr {[mean_block_arrival $slice_pins $lib_file] + $lag - [mean_register_arrival]}]
      if {abs($short) < abs($best_short)} {
        set best $trim
        set best_short $short
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set short $best_short
  }
  puts [format "Clock: %d pad buffers at the tree root, top registers %.1f ps after the slices' mean arrival" $index [expr {$lag - $short}]]
  return $index
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Setup at SS and hold at FF, each scene with the slices' view of its corner
proc define_top_scenes {} {
  global lib_dir macro_masters block_views
  set macro_libraries [lmap master $macro_masters {set master $lib_dir/$master.lib}]
  foreach {scene corner view} {slow SS slow fast FF fast} {
    set files [concat [cell_libraries $corner] $macro_libraries]
    foreach {block folder} [array get block_views] {
      lappend files $folder/${block}_$view.lib
    }
    if {$corner == "FF"} {
      foreach file $files {
        if {[lsearch -exact $macro_libraries $file] < 0} {
          read_liberty $file
        }
      }
    }
    set libraries($scene) $files
  }
  define_scene slow -liberty $libraries(slow)
  define_scene fast -liberty $libraries(fast)
}
