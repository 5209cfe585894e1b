# -----------------------------------------------------------------------------
# setup.tcl: technology, libraries and stage databases
# -----------------------------------------------------------------------------

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "plog_slice"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set lib_dir $platform/lib/NLDM

source flow/$level/settings.tcl
# Repair steps that go beyond OpenROAD's options, kept with the flow's tools
source tools/repair.tcl

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Corner names follow the kit: SS for setup, FF for hold, TT for power
set threshold_flavors {R L SL}
set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}

proc cell_libraries {corner} {
  global lib_dir threshold_flavors
  set files {}
  foreach flavor $threshold_flavors {
    set vt ${flavor}VT
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc read_libraries {corner} {
  global lib_dir macro_masters block_views
  foreach file [cell_libraries $corner] {
    read_liberty $file
  }
  # The macros have a typical view only, derated in the SDC
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  foreach {block view} [array get block_views] {
    read_liberty $view/${block}_[dict get {SS slow FF fast TT typical} $corner].lib
  }
}

proc read_technology {} {
  global platform threshold_flavors macro_masters block_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach {block view} [array get block_views] {
    read_lef $view/$block.lef
  }
}

# Hardened blocks of this level and the folders of their views; BLOCK_VIEWS
# points a trial run at views outside the build folder
array set block_views {}
foreach block $hardened_blocks {
  set block_views($block) [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "build/$block/views"}]
}

# -----------------------------------------------------------------------------
# Wire values and cell choice
# -----------------------------------------------------------------------------

proc set_wire_values {} {
  global platform clock_wire_layer
  source $platform/setRC.tcl
  # The kit's clock estimate (51 ohm/um) is far above the layer that the tree uses
  set_wire_rc -clock -layer $clock_wire_layer
}

proc set_stage_rules {} {
  global dont_use_cells min_routing_layer max_routing_layer min_clock_layer max_clock_layer
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
}

# -----------------------------------------------------------------------------
# Stage databases
# -----------------------------------------------------------------------------

proc load_netlist {} {
  global build level
  read_technology
  read_libraries SS
  read_verilog $build/synth/synth.v
  link_design $level
  read_sdc $build/synth/synth.sdc
  set_wire_values
  set_dont_use $::dont_use_cells
}

proc load_stage {stage} {
  global build
  read_libraries SS
  read_db $build/$stage.odb
  read_sdc $build/synth/synth.sdc
  set_wire_values
  set_stage_rules
}

# The views' constraints: the stage's SDC with the project's sourced files
# written in line and every set_driving_cell left out. A timing model written
# with a driving cell carries the clock port's driver in every arc (about
# 25 ps), so the level above would read hold too optimistically.
proc copy_view_constraints {file out} {
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
      copy_view_constraints $included $out
    } elseif {![string match "*set_driving_cell*" $line]} {
      puts $out $line
    }
  }
  close $in
}

proc write_view_constraints {source_file view_file} {
  set out [open $view_file w]
  copy_view_constraints $source_file $out
  close $out
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

proc report_stage {stage} {
  global build
  file mkdir $build/reports
  set report $build/reports/$stage.rpt
  tee -file $report {report_worst_slack -max -digits 1}
  tee -file $report -append {report_tns -digits 1}
  tee -file $report -append {report_design_area}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1}
  puts "Cells: [llength [[ord::get_db_block] getInsts]] instances"

  # Figures and constraint checks for the flow gate
  tee -file $build/reports/$stage.checks -quiet {check_setup -verbose}
  set gate [open $build/reports/$stage.gate w]
  puts $gate "setup_slack_ps [sta::worst_slack -max]"
  puts $gate "setup_tns_ps [sta::total_negative_slack -max]"

  # Hold and the tree once it stands, and whatever the stage measured itself
  if {$stage != "place"} {
    tee -file $report -append {report_worst_slack -min -digits 1}
    tee -file $report -append {report_tns -min -digits 1}
    set slow_scene [expr {"slow" in [lmap scene [sta::scenes] {$scene name}] ? {-scenes slow} : {}}]
    tee -variable latency "report_clock_latency $slow_scene -digits 1"
    set file [open $report a]
    puts $file $latency
    close $file
    tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
    puts $gate "hold_slack_ps [sta::worst_slack -min]"
    puts $gate "hold_tns_ps [sta::total_negative_slack -min]"
    # The spread runs from the earliest early to the latest late arrival,
    # derates included, so it reads well above the skew between registers
    if {[regexp {([0-9.]+)\s+([0-9.]+)\s+latency\s+([0-9.]+)\s+skew} $latency -> early late spread]} {
      puts $gate "clock_latency_ps $late"
      puts $gate "clock_spread_ps $spread"
    }
  }
  if {[info exists ::stage_figures]} {
    dict for {key value} $::stage_figures {
      puts $gate "$key $value"
    }
  }
  close $gate
}
