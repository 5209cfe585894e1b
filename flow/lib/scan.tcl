# -----------------------------------------------------------------------------
# scan.tcl: scan flop swap and chain stitching by location
# -----------------------------------------------------------------------------

# The kit's plain flop and its mux-D twin share drive strength and flavor.
# Both have only QN, so a chain inverts at every stage.
set scan_twin_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}

proc scan_twin {master_name} {
  global scan_twin_pattern
  if {![regexp $scan_twin_pattern $master_name -> drive flavor]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_$flavor
}

proc is_scan_flop {inst} {
  return [regexp {^SDFHx[1-4]_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm == "NULL"} {
    error "port $port_name not found"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin == ""} {
      if {[regexp {^DFF|^DHL|^DLL} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
      }
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master == "NULL"} {
      error "scan twin $twin of $master_name is not in the libraries"
    }
    # swapMaster needs equal pin counts, so the twin is a new instance that
    # takes over the nets and then the name of the plain flop
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin_master "${name}__scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net != "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "Scan: $swapped flops swapped to mux-D flops"
  # Only the reset synchronizers may stay off the chains
  foreach entry $plain {
    puts "Scan: left out $entry"
  }
  return $swapped
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on the first stage of a synchronizer, because the
# capture into scan_out would then be a crossing of its own.
proc is_sync_first_stage {inst} {
  return [regexp {sync[^.]*[./]stage1} [$inst getName]]
}

proc remove_dead_driver {net} {
  # Drop the tie and buffer that held a scan output low in the netlist
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set sinks 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 || $driver == "NULL"} {
      return
    }
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|TIELO|TIEHI)} $master_name]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Flops are cut into chain_count strips of equal count from west to east.
# Each chain runs north through the west half of its strip and back south
# through the east half, so both ends lie near the south edge.
proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lassign [inst_centre $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
  }
  set flops [lsort -integer -index 1 $flops]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $total) / $chain_count}]
    set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }
    if {[is_sync_first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $output connect $previous
      }
    }

    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_output getNet]
    if {$old_net != "NULL"} {
      $scan_output disconnect
      remove_dead_driver $old_net
    }
    $scan_output connect $previous
    lappend lengths [llength $order]
  }

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "Scan: $chain_count chains, $total flops, lengths $shortest to $longest"
  return $lengths
}

# -----------------------------------------------------------------------------
# Stitching on the clock tree
# -----------------------------------------------------------------------------

# Net that feeds the first flop of a chain: the port's own net, or the output
# of the port buffer ahead of it
proc chain_head_net {block chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Pin that takes the last flop's output towards scan_out: the port itself,
# or the input of the first buffer on the way to it. The walk stops at a net
# with other loads, since a repair buffer there also drives functional logic.
proc chain_tail_pin {block chain} {
  set pin [$block findBTerm "scan_out\[$chain\]"]
  set net [$pin getNet]
  while {$net != "NULL" && [sink_count $net] == 1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
      }
    }
    set net [$pin getNet]
  }
  return $pin
}

# Once the tree stands, the chains are stitched again leaf by leaf, so that
# shift neighbours share a leaf net and see next to no skew. Leaves take the
# place of flops in the strips of stitch_scan_chains, each leaf's flops run
# in the direction of its strip half, and the whole order is then cut into
# chains of equal length. Ports, clock domain and the synchronizer rule stay
# as they were.
proc stitch_scan_chains_by_leaf {chain_count} {
  set block [ord::get_db_block]
  set members [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [inst_centre $inst] x y
    dict lappend members [$leaf getName] [list $inst $x $y]
    incr total
  }
  if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
  }

  set leaves {}
  dict for {name flops} $members {
    set sum_x 0
    set sum_y 0
    foreach entry $flops {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set count [llength $flops]
    lappend leaves [list $name $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set leaves [lsort -integer -index 2 $leaves]

  # Leaves into strips of about equal flop count, west to east
  set strips [lrepeat $chain_count {}]
  set before 0
  foreach leaf $leaves {
    set count [lindex $leaf 1]
    set strip [expr {min($chain_count - 1, (2 * $before + $count) * $chain_count / (2 * $total))}]
    lset strips $strip [concat [lindex $strips $strip] [list $leaf]]
    incr before $count
  }

  # North through the west half of each strip, south through the east half
  set order {}
  foreach strip $strips {
    set strip_count 0
    foreach leaf $strip {
      incr strip_count [lindex $leaf 1]
    }
    set west {}
    set east {}
    set seen 0
    foreach leaf $strip {
      if {2 * $seen + [lindex $leaf 1] <= $strip_count} {
        lappend west $leaf
      } else {
        lappend east $leaf
      }
      incr seen [lindex $leaf 1]
    }
    foreach leaf [lsort -integer -index 3 $west] {
      foreach entry [lsort -integer -index 2 [dict get $members [lindex $leaf 0]]] {
        lappend order [lindex $entry 0]
      }
    }
    foreach leaf [lsort -integer -decreasing -index 3 $east] {
      foreach entry [lsort -integer -decreasing -index 2 [dict get $members [lindex $leaf 0]]] {
        lappend order [lindex $entry 0]
      }
    }
  }

  # Ends of every chain, found before any scan input moves
  set heads {}
  set tails {}
  set old_nets [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend heads [chain_head_net $block $chain]
    set tail [chain_tail_pin $block $chain]
    lappend tails $tail
    dict set old_nets [[$tail getNet] getName] [$tail getNet]
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net != "NULL"} {
      dict set old_nets [$net getName] $net
      $scan_input disconnect
    }
  }

  set lengths {}
  set shared 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $total) / $chain_count}]
    set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set chain_order [lrange $order $first $last]
    if {[is_sync_first_stage [lindex $chain_order end]]} {
      set chain_order [linsert [lrange $chain_order 0 end-1] end-1 [lindex $chain_order end]]
    }

    set previous [lindex $heads $chain]
    set previous_leaf ""
    foreach inst $chain_order {
      [$inst findITerm SI] connect $previous
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf == $previous_leaf} {
        incr shared
      }
      set previous_leaf $leaf
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $output connect $previous
      }
    }

    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
    lappend lengths [llength $chain_order]
  }

  # Buffers and inverters that served only the old chain links. A net can
  # go with the cell below it, so each is looked up again by name.
  foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net != "NULL"} {
      remove_dead_driver $net
    }
  }

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "Scan: $chain_count chains stitched again on [llength $leaves] clock leaves, lengths $shortest to $longest"
  puts "Scan: [expr {$total - $chain_count}] shift neighbours, $shared of them on one leaf"
  return $lengths
}
