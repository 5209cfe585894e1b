# -----------------------------------------------------------------------------
# floorplan.tcl: sizes, macro placement and pin rows
# -----------------------------------------------------------------------------

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cells and blocks of the netlist, in square microns
proc netlist_areas {} {
  set cells 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  return [list $cells $blocks]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Instance name as written in the RTL, without the netlist's escapes
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# The one block instance whose name matches the pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The keep-out channel beside a macro's pin edge is a soft blockage, so the
# global placer leaves it free and repair can still put buffers there.
proc pin_side_channel {inst side halo width} {
  set box [$inst getBBox]
  set x_min [microns [$box xMin]]
  set x_max [microns [$box xMax]]
  set y_min [microns [$box yMin]]
  set y_max [microns [$box yMax]]
  if {$side == "west"} {
    set region [list [expr {$x_min - $halo - $width}] $y_min [expr {$x_min - $halo}] $y_max]
  } else {
    set region [list [expr {$x_max + $halo}] $y_min [expr {$x_max + $halo + $width}] $y_max]
  }
  create_blockage -region $region -soft
}

# fakeram and fakeregfile pins all lie on the west edge in R0
proc pin_side {orientation} {
  return [expr {$orientation == "MY" ? "east" : "west"}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Port names matching a pattern, bus by bus in ascending bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name]} {
      if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        set base $name
        set bit -1
      }
      lappend names [list $base $bit $name]
    }
  }
  set names [lsort -integer -index 1 $names]
  set names [lsort -index 0 $names]
  set ordered {}
  foreach entry $names {
    lappend ordered [lindex $entry 2]
  }
  if {$ordered == {}} {
    error "no port matches $pattern"
  }
  return $ordered
}

# Bits first to last of one bus
proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Ports spread evenly from x_start to x_end along the north or south edge
proc pin_row {ports edge layer x_start x_end min_pitch} {
  set count [llength $ports]
  set pitch [expr {($x_end - $x_start) / $count}]
  if {$pitch < $min_pitch} {
    error "$count pins on $edge edge need [expr {$count * $min_pitch}] um, have [expr {$x_end - $x_start}]"
  }
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge == "north" ? [microns [$die yMax]] : [microns [$die yMin]]}]
  set x [expr {$x_start + $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Ports spread evenly from y_start to y_end along the west or east edge
proc pin_column {ports edge layer y_start y_end min_pitch} {
  set count [llength $ports]
  set pitch [expr {($y_end - $y_start) / $count}]
  if {$pitch < $min_pitch} {
    error "$count pins on $edge edge need [expr {$count * $min_pitch}] um, have [expr {$y_end - $y_start}]"
  }
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge == "west" ? [microns [$die xMin]] : [microns [$die xMax]]}]
  set y [expr {$y_start + $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# Centre x of a placed block's pin, in microns
proc block_pin_x {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Placement groups
# -----------------------------------------------------------------------------

# Cells whose names match the pattern are kept inside the box, while other
# cells may still use it
proc group_cells {name pattern box} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x_min y_min x_max y_max
  odb::dbBox_create $region [expr {round($x_min * $units)}] [expr {round($y_min * $units)}] \
    [expr {round($x_max * $units)}] [expr {round($y_max * $units)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "Group $name: $count cells in [format {%.1f %.1f %.1f %.1f} {*}$box]"
}
