# -----------------------------------------------------------------------------
# clock.tcl: clock tree rules and macro clock pins
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Routing rule
# -----------------------------------------------------------------------------

proc create_clock_rule {name} {
  create_ndr -name $name -width *2 -spacing *2
}

proc is_clock_cell {master} {
  return [regexp {^(BUF|CKINV|INV|HB)} [$master getName]]
}

# Nets of the tree that drive only other tree cells. Leaf nets, which reach
# thousands of register pins, stay on the default rule to keep the rows
# routable.
proc clock_trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {![is_clock_cell [[$iterm getInst] getMaster]]} {
        set trunk 0
        break
      }
    }
    if {$trunk && $loads > 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc rule_clock_trunk {rule} {
  set count 0
  foreach net [clock_trunk_nets] {
    assign_ndr -ndr $rule -net [$net getName]
    incr count
  }
  puts "Clock: rule $rule on $count trunk nets"
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# The tree builder balances macros on a tree of their own, which clocked them
# well ahead of the registers around them. Their clock pins are therefore
# taken off the clock before the tree is built and hung on the register tree
# afterwards.
proc detach_macro_clocks {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  puts "Clock: [llength $detached] macro clock pins detached from $clock_port"
  return $detached
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a tree cell hangs on the clock port through buffers alone, with no
# clock gate above it
proc is_free_running {inst clock_port} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input == ""} {
      return 0
    }
    foreach bterm [$input getBTerms] {
      if {[$bterm getName] == $clock_port} {
        return 1
      }
    }
    set driver [$input getFirstOutput]
    if {$driver == "NULL" || ![is_clock_cell [[$driver getInst] getMaster]]} {
      return 0
    }
    set inst [$driver getInst]
  }
}

# Buffers of the free-running tree that drive register clock pins
proc clock_leaf_drivers {clock_port} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm == "NULL" || $iterm == ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_clock_cell [$inst getMaster]] && ![dict exists $drivers [$inst getName]]
        && [is_free_running $inst $clock_port]} {
      dict set drivers [$inst getName] $inst
    }
  }
  return [dict values $drivers]
}

# Each macro gets a copy of the nearest leaf buffer, fed from that buffer's
# input, so that its pins see the registers' arrival without loading a leaf
# net with 25 fF a pin. Leaves behind a clock gate are passed over, since the
# macros run on the free clock.
proc hang_macro_clocks {detached clock_port} {
  set block [ord::get_db_block]
  set leaves [clock_leaf_drivers $clock_port]
  if {$leaves == {}} {
    error "no leaf buffers of the clock tree found"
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
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set input_net ""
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
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm $input_pin] connect $input_net
    [$buffer findITerm $output_pin] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    # Beside the pin, on the core side; legalization moves it into a row
    set master [$buffer getMaster]
    set offset [expr {[$inst getOrient] == "MY" ? 1000 : -1000 - [$master getWidth]}]
    $buffer setLocation [expr {$x + $offset}] $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s on a copy of %s, %.1f um away" \
      $inst_name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
  }
}
