# -----------------------------------------------------------------------------
# constraints.tcl: the top's constraints after the tree, with each corner's
# port reference
# -----------------------------------------------------------------------------

# The constraints as after the tree, with late delays counted from the
# register nearest the slow corner's mean and early ones from the fast
# corner's. Before any parasitics exist the choice is left to the
# constraints, whose helper then picks one register for both corners.
proc read_top_constraints {{with_parasitics 1}} {
  global port_reference
  array unset port_reference
  if {$with_parasitics} {
    set ::clock_tree_built 1
    foreach clock {clk apb_clk} {
      set port_reference($clock,late) [nearest_mean_register $clock slow]
      set port_reference($clock,early) [nearest_mean_register $clock fast]
      puts "Constraints: $clock late from $port_reference($clock,late), early from $port_reference($clock,early)"
    }
  }
  read_built_constraints

  # Shift paths are timed at ten core cycles, as at placement
  set_multicycle_path -setup 10 -to [get_pins */SI]
  set_multicycle_path -hold  9  -to [get_pins */SI]

  # scan_en switches only in shift mode, where test_mode clocks the APB
  # registers from clk, so its paths into them never cross to apb_clk. The
  # crossing bound would otherwise count the tree's latency at the launch end
  # alone and ask for 350 ps that no path can give.
  set_false_path -from [get_ports scan_en] -to [get_clocks apb_clk]
}
