# -----------------------------------------------------------------------------
# eco.tcl: top repair on extracted wires and merged GDS
# -----------------------------------------------------------------------------
# The last stage of the top. It always writes eco.*: a copy of finish when
# nothing needs repair, else the repaired, rerouted and refilled layout.

source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/lib/trunk.tcl
source flow/plog/constraints.tcl

load_stage finish
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
define_top_scenes
read_spef $build/finish.spef
read_top_constraints

# -----------------------------------------------------------------------------
# Need
# -----------------------------------------------------------------------------

# Hold is padded at the route stage on global-route estimates. On the
# extracted wires some of those cells turn out not to be needed, and they
# cost the store channel into the slices its setup. Sign-off reads the
# block's credit and acknowledge inputs below this stage's report, which the
# allowance below covers.
set eco_setup_margin 5
set eco_hold_margin  4
# This stage reads the APB registers' shift hold 5.8 ps kinder than sign-off,
# which times the test clock mux that the layout's constraints leave off
# (-4.9 ps here, -10.7 ps there, run 22). Shift paths have nanoseconds of
# setup in hand, so their hold is padded with that difference on top.
set eco_shift_hold_margin 12
set eco_credit_hold_allowance 6
set rvt_and_lvt_buffers {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L}

# -----------------------------------------------------------------------------
# Decap cells
# -----------------------------------------------------------------------------

# The route stage puts decap cells into the free space before detailed
# routing, so that the router sees their first-metal shapes. The repair takes
# them out with the fill and puts them back where they stood, before its own
# detailed route, wherever its cells left the place free. Filler cells fill
# the rest.
proc take_out_decaps {pattern} {
  set block [ord::get_db_block]
  set records {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $pattern [$master getName]]} {
      lappend records [list [$inst getName] [$master getName] [$inst getOrient] {*}[$inst getLocation]]
      odb::dbInst_destroy $inst
    }
  }
  puts "Change: [llength $records] decap cells taken out"
  return $records
}

proc put_back_decaps {records} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # Cells of each row, as sorted spans
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach y [dict keys $rows] {
    dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
  }
  set restored 0
  foreach record $records {
    lassign $record name master_name orient x y
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      set spans [dict get $rows $y]
      # The placed cells of a row do not overlap, so they end in the order
      # in which they start: the last one to start before this cell's end
      # is the only one that can overlap it
      set at [lsearch -bisect -integer -index 0 $spans [expr {$x_max - 1}]]
      if {$at >= 0 && [lindex $spans $at 1] > $x} {
        set free 0
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "Change: $restored of [llength $records] decap cells put back"
  return $restored
}

# The cells between PORTS and the registers they reach, on each end's
# shortest path: every instance on those paths that is neither a register, a
# macro nor a clock buffer
proc port_path_cells {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach end [find_timing_paths -from $ports -path_delay min -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 0} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [regexp {^(clkbuf|clock_)} [$inst getName]]
          || [regexp {^(DFF|SDF|DLL|DHL|ICG|fake|plog)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}
# The inputs that pass straight into a slice (store channel, writeback done,
# configuration) have only a port buffer and wire at this level: the slice
# pads their hold between its pins and its landing registers. Sign-off read
# their hold at FF 5.3 ps below this stage (-3.9 ps on st0_data[300] into
# u_slice0, where this stage read +1.4 ps at worst, run 28). Where a port's
# hold at the slice pin, with that difference taken off, is under the
# margin, its port buffer goes to a slower twin of the same function (RVT of
# the same size, then the smaller RVT buffer) as long as the pin's setup
# keeps its margin. No cell is added, and the port buffers stay kept.
set eco_slice_port_hold_allowance 6
set slice_port_buffer_steps {{_ASAP7_75t_SL$ _ASAP7_75t_R} {^BUFx[0-9]+f?_ BUFx2_}}
proc slice_port_pins {} {
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(clk|apb_clk|rst_n|apb_rst_n|scan_|test_mode)} $name]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [get_cells -of_objects $loads]
    if {![string match "BUFx*" [get_property [get_lib_cells -of_objects $buffer] name]]} {
      continue
    }
    set out [get_pins -of_objects $buffer -filter "direction == output"]
    set ends [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"]
    if {[llength $ends] == 0} {
      continue
    }
    set all_slice 1
    foreach end $ends {
      if {![string match "u_slice*" [get_full_name $end]]} {
        set all_slice 0
      }
    }
    if {$all_slice} {
      lappend ports [list $port $buffer $ends]
    }
  }
  return $ports
}
proc pins_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc slow_slice_port_buffers {} {
  global port_reference eco_slice_port_hold_allowance eco_hold_margin eco_setup_margin
  global slice_port_buffer_steps
  set found [slice_port_pins]
  set ports {}
  foreach item $found {
    lappend ports [lindex $item 0]
  }
  set_input_delay -clock clk -reference_pin [get_pins $port_reference(clk,early)] \
    -min [expr {-$eco_slice_port_hold_allowance}] $ports
  set slowed 0
  if {[llength $found]} {
    lassign [lindex $found 0] port buffer ends
    puts "Change: [get_full_name $port] hold [pins_slack $ends min] setup [pins_slack $ends max]"
  }
  foreach item $found {
    lassign $item port buffer ends
    set name [get_full_name $buffer]
    set master [get_property [get_lib_cells -of_objects $buffer] name]
    foreach step $slice_port_buffer_steps {
      if {[pins_slack $ends min] >= $eco_hold_margin} {
        break
      }
      set twin [regsub [lindex $step 0] $master [lindex $step 1]]
      if {$twin eq $master || [llength [get_lib_cells -quiet */$twin]] == 0} {
        continue
      }
      unset_dont_touch $buffer
      replace_cell $name $twin
      if {[pins_slack $ends max] < $eco_setup_margin} {
        replace_cell $name $master
        set_dont_touch $buffer
        break
      }
      set_dont_touch $buffer
      set master $twin
      incr slowed
    }
  }
  puts "Change: [llength $found] inputs pass straight into the slices, $slowed port buffer steps to slower twins"
  read_repair_constraints
}

# Flat timing of the whole block counts the log outputs from a slice's
# register nearest the block's mean arrival, which shares only the trunk's
# root with the strip's registers, so the derates on the rest of both clock
# paths count in full. It read these outputs 44 ps below this level's
# sign-off at SS (setup) and 55 ps below it at FF (hold) on the layout of
# eb27d23 (lg0_data at +9.0 ps against +52.8 ps, lg1_data[509] at -3.4 ps
# against +51.5 ps). This stage repairs them with those differences added.
set eco_flat_output_late  45
set eco_flat_output_early 57

# Sign-off read the acknowledge input ak3_tag[1] into ak_tag_q[25] 5.8 ps
# below this stage's report at SS (-0.7 ps against +5.1 ps, run 38): its
# mean register arrival, in a session of one corner on its own extraction,
# stands that much later against the capturing register than the register
# that this stage takes for the mean. Flat timing of the whole block read
# tx_id 2.3 ps short at SS where this stage read it met. The late delays of
# the credit, acknowledge and transaction inputs are repaired with this
# allowance on their budgets (those of the block's constraints).
set eco_window_setup_allowance 6
set window_input_budgets {{^(lg[0-9]+_credit|ak[0-9]+_)} 400 {^tx_(valid|end|id)} 370}
proc read_repair_constraints {} {
  read_built_constraints
  read_top_constraints
  foreach {pattern budget} $::window_input_budgets {
    set_input_delay -clock clk -reference_pin [get_pins $::port_reference(clk,late)] \
      -max [expr {$budget + $::eco_window_setup_allowance}] [filter_ports [all_inputs] $pattern]
  }
  foreach {late ports} $::output_budgets {
    set logs [filter_ports $ports {^lg[0-9]+_}]
    if {[llength $logs]} {
      set_output_delay -clock clk -reference_pin [get_pins $::port_reference(clk,late)] \
        -max [expr {$late + $::eco_flat_output_late}] $logs
      set_output_delay -clock clk -reference_pin [get_pins $::port_reference(clk,early)] \
        -min [expr {-$::eco_flat_output_early}] $logs
    }
  }
}
proc filter_ports {ports pattern} {
  set kept {}
  foreach port $ports {
    if {[regexp $pattern [get_full_name $port]]} {
      lappend kept $port
    }
  }
  return $kept
}
read_repair_constraints

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# The APB registers' shift paths are timed only under the shift constraints
# (see the repair below), so their hold counts in the need as well. A layout
# whose functional slack needed nothing was left with -10.7 ps of shift hold
# at FF into u_apb.hold_wdata (run 22).
proc read_shift_constraints {} {
  read_sdc constraints/plog_shift.sdc
  set_propagated_clock [all_clocks]
  unset_input_delay -clock clk [all_inputs]
  unset_output_delay -clock clk [all_outputs]
}
read_shift_constraints
set shift_hold_slack [sta::worst_slack -min]
read_repair_constraints
puts [format "Change: setup %.1f ps, hold %.1f ps, shift hold %.1f ps" $setup_slack $hold_slack $shift_hold_slack]
set repair [expr {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin
                  || $shift_hold_slack < $eco_shift_hold_margin}]

# -----------------------------------------------------------------------------
# Repair, route and fill
# -----------------------------------------------------------------------------

if {$repair} {
  set decaps [take_out_decaps DECAPx*]
  remove_fillers
  set before [cell_places]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin

  # The log credit, acknowledge and transaction inputs have 340 to 370 ps
  # from the pin to their strip registers at SS and 0 ps of early delay at
  # FF, a window that RVT hold cells nearly close. Every cell on their paths
  # goes to SLVT, whose delay at SS is about 1.7 times that at FF against 1.9
  # to 2.0 for RVT, and they are padded first, with SLVT buffers alone: the
  # hold cells' slow edges cost the register 11 ps of setup time, and a
  # repair that may use them had made one input's port buffer a hold cell
  # (run 28). The chain of buffers from the pin alone left the cells behind
  # the tag's gate in RVT (run 24). Sign-off read the credit and acknowledge
  # ends 5.1 ps below this stage's report (-1.1 ps against +4.0 ps, runs 23
  # and 24), so their early delay here is that much earlier.
  set credit_ports [get_ports {lg*_credit ak*}]
  set window_ports [concat $credit_ports [get_ports {tx_valid tx_end tx_id*}]]
  foreach {clock kind} {clk early} {
    set_input_delay -clock $clock -reference_pin [get_pins $port_reference($clock,$kind)] \
      -min [expr {-$eco_credit_hold_allowance}] $credit_ports
  }
  set_dont_use [get_lib_cells $rvt_and_lvt_buffers]
  for {set round 0} {$round < 4} {incr round} {
    set swapped [swap_to_slvt [port_path_cells $window_ports]]
    puts "Change: $swapped cells on the credit, acknowledge and transaction paths to SLVT"
    if {$swapped == 0} {
      break
    }
    repair_hold_to_margin $eco_hold_margin
  }
  unset_dont_use [get_lib_cells $rvt_and_lvt_buffers]
  read_repair_constraints
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin

  # In shift mode the APB registers are clocked from clk through the test
  # clock mux, which the layout's constraints leave off, so their shift
  # paths into the core's registers are repaired under the shift constraints.
  # The port delays go first: the ports are judged by the functional
  # constraints, and the shift constraints also delay the reset inputs,
  # which the others leave free.
  read_shift_constraints
  repair_timing -hold -hold_margin $eco_shift_hold_margin
  read_repair_constraints
  slow_slice_port_buffers

  # The test muxes' selects are constant under the case analysis on
  # test_mode, so no earlier repair saw their load, while sign-off reads
  # their slew in every mode (one select of the transaction table's bypass
  # muxes, an INVx1 with 47 loads, at 329 ps against 320 ps at SS, run 42).
  # Their drivers are repaired with test_mode free.
  unset_case_analysis [get_ports test_mode]
  repair_design
  report_check_types -max_slew -max_capacitance -violators -digits 1
  read_repair_constraints

  set_dont_use $hold_cells
  detailed_placement
  check_placement
  destroy_changed_wires $before
  global_route -end_incremental
  put_back_decaps $decaps

  close [open $build/reports/eco_drc.rpt w]
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration
  add_stage_figure router_violations [report_entries $build/reports/eco_drc.rpt]
  add_stage_figure antenna_violations [check_antennas -report_file $build/reports/eco_antenna.rpt]

  filler_placement $filler_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
} else {
  puts "Change: none needed"
}

# -----------------------------------------------------------------------------
# Save and time
# -----------------------------------------------------------------------------

# The database and DEF go out ahead of extraction, which drops the router's
# patches
save_stage eco
if {$repair} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
} else {
  file copy -force $build/finish.spef $build/eco.spef
}
read_spef $build/eco.spef
read_top_constraints
report_stage eco

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# Each slice comes from its own GDS, beside its views
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set stream [list $python scripts/stream_gds.py --def $build/eco.def \
  --tech $platform/KLayout/asap7.lyt --allow-empty $empty_layouts --out $build/eco.gds]
lappend stream --lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  lappend stream --lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  lappend stream --gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
foreach master $macro_masters {
  lappend stream --lef $platform/lef/$master.lef
}
foreach {block folder} [array get block_views] {
  lappend stream --lef $folder/$block.lef --block $folder/$block.gds
}
puts [exec {*}$stream 2>@1]
