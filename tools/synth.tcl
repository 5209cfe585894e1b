# -----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level at the slow corner
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
set out   $::env(BUILD)/synth
set kit   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(THREADS)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Standard cells at SS, 0.63 V, 100 C. RVT is read first, so it sets the
# units and wins where cells tie.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Macros last: typical views in ns and pF
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libraries $kit/$macro.lib
}

# The hardened slice, once its timing view has been written
if {$level eq "plog" && [info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
  lappend libraries $::env(SLICE_LIB)
}

foreach library $libraries {
  read_liberty $library
}

set channel [open $out/libs.txt w]
puts $channel [join $libraries "\n"]
close $channel

# The kit's usual exclusions, less the clock gates that the RTL instantiates.
# DFFHQx4 and DFFLQx4 go too, because the scan swap after the floorplan has
# no mux-D twin for them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Sources in the order of the level's design description
set channel [open designs/$level.json]
set description [read $channel]
close $channel
regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> listed
set sources [regexp -all -inline {[^\s",]+} $listed]

# Registers keep their names, their polarity and their duplicates, so that
# the sign-off comparison with the RTL can pair every one of them. XOR
# networks and chains written bit by bit (the CRC-32C units) are rebuilt as
# balanced trees.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild {parities chains}

if {$level eq "plog"} {
  read_rtl -top plog -blackbox plog_slice $sources
} else {
  read_rtl -top $level $sources
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/${level}_layout.sdc

# gatesyn carries clk through the test clock mux in spite of the case
# analysis on test_mode, and would then time the APB domain at 740 ps
if {$level eq "plog"} {
  set_clock_sense -stop_propagation -clocks [get_clocks clk] [get_pins {u_apb.*/CLK u_apb_reset_sync.*/CLK}]
}

# Port budgets count from the clock at the registers, as in layout before the
# tree is built, so the estimate of the tree's delay is left out
set_clock_latency 0 [all_clocks]

# Synthesis aims 5% beyond the layout's late derate, to leave room for the
# wires that placement adds
set_timing_derate -late 1.10 -cell_delay

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/synth.v
file copy -force constraints/${level}_layout.sdc $out/synth.sdc

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results                 > $out/results.txt
report_estimate -path_count 4  > $out/estimate.txt
report_checks -path_count 20   > $out/paths.txt
report_cell_usage              > $out/cells.txt

# Threshold mix, against the specification's 32% cap on SLVT
set channel [open $out/synth.v]
set netlist [read $channel]
close $channel
set mix [dict create R 0 L 0 SL 0]
foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\s} $netlist] {
  dict incr mix $flavour
}
set total [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix SL]}]
set slvt_share [expr {100.0 * [dict get $mix SL] / max($total, 1)}]

set channel [open $out/vt.txt w]
puts $channel [format "%-6s %8s" flavour cells]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  puts $channel [format "%-6s %8d" $name [dict get $mix $flavour]]
}
puts $channel [format "%-6s %8d" total $total]
puts $channel [format "%-6s %7.1f%%" SLVT $slvt_share]
close $channel

if {$slvt_share > 32.0} {
  puts stderr "ERROR: SLVT cells are [format %.1f $slvt_share]% of $total, over the 32% cap"
  exit 1
}
