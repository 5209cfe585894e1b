# -----------------------------------------------------------------------------
# clock_arrival.tcl: clock insertion and skew at every register
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "ERROR: cannot read $path"
    exit 1
  }
}

set design_name [setting CLOCK_TOP]
set report_file [setting CLOCK_REPORT]
set max_insertion 650.0
set max_skew 120.0
set max_block_skew 60.0

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

foreach file [cell_libraries SS] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# A placed DEF gives estimated parasitics. Otherwise the netlists are linked
# flat and read their extracted parasitics, a slice's at its instance path.
if {[info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne ""} {
  need_file $::env(CLOCK_DEF)
  read_technology
  read_def $::env(CLOCK_DEF)
  set_wire_values
  set parasitics "estimated from [file tail $::env(CLOCK_DEF)]"
} else {
  foreach file [setting CLOCK_NETLISTS] {
    need_file $file
    read_verilog $file
  }
  link_design $design_name
  set spef [setting CLOCK_SPEF]
  need_file $spef
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
  foreach entry [expr {[info exists ::env(CLOCK_BLOCK_SPEFS)] ? $::env(CLOCK_BLOCK_SPEFS) : ""}] {
    lassign [split $entry =] path block_spef
    need_file $block_spef
    read_spef -path $path $block_spef
    append parasitics ", [file tail $block_spef] at $path"
  }
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Slow corner without derates, where insertion is largest. Derates belong to
# the timing checks, which remove the tree's common part again, and 5% of
# 600 ps on either side would read as 60 ps of skew.
# Test mode off and scan_en free, as the layout constraints set them
create_clock -name clk -period 740 [get_ports clk]
if {[llength [get_ports -quiet apb_clk]]} {
  create_clock -name apb_clk -period 10000 [get_ports apb_clk]
}
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne ""} {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Parasitics of the clock network
# -----------------------------------------------------------------------------

# A driver that reaches a register clock pin and has no parasitics would be
# timed as an ideal wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare_clock_drivers {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] && [llength [get_property $pin clocks]]} {
    lappend bare_clock_drivers $name
  }
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Every clocked pin that launches or captures data counts: registers, those
# behind clock gates at their own pins, and each clock pin of every macro.
# The register finder takes one pin of a two-clock file, so the macros' pins
# are added by cell. Clock gates only pass the clock and stay out.
set clock_pins [get_pins [all_registers -clock_pins]]
set macro_count 0
foreach master $macro_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        incr macro_count
        if {[lsearch -exact $clock_pins $pin] < 0} {
          lappend clock_pins $pin
        }
      }
    }
  }
}

set arrivals {}
set unclocked {}
set other_clock 0
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set clocks [get_name [get_property $pin clocks]]
  if {[lsearch -exact $clocks clk] < 0} {
    if {[llength $clocks]} {
      incr other_clock
    } else {
      lappend unclocked $name
    }
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend unclocked $name
    continue
  }
  lappend arrivals [list $arrival $name]
}

set channel [open $report_file w]
puts $channel [format "%-10s  %s" "arrival_ps" "clock pin"]
foreach entry [lsort -real -index 0 $arrivals] {
  puts $channel [format "%10.1f  %s" {*}$entry]
}
close $channel

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

set failed 0
set passed 0
set failed_checks {}
proc judge {name good detail} {
  global failed passed failed_checks
  puts "[expr {$good ? "PASS" : "FAIL"}] $name: $detail"
  if {$good} {
    incr passed
  } else {
    incr failed
    lappend failed_checks $name
  }
}

proc spread {entries} {
  set values [lmap entry $entries {lindex $entry 0}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts "Design $design_name, parasitics $parasitics"
judge clock.parasitics [expr {[llength $bare_clock_drivers] == 0}] \
  "[llength $bare_clock_drivers] clock net drivers without parasitics [lrange $bare_clock_drivers 0 4]"
puts "Clock pins on clk: [llength $arrivals] ([expr {[llength $arrivals] - $macro_count}] register, $macro_count macro), on apb_clk only: $other_clock, arrivals in $report_file"
judge clock.registers [expr {[llength $arrivals] > 0 && [llength $unclocked] == 0}] \
  "[llength $arrivals] pins clocked by clk, [llength $unclocked] reached by no clock [lrange $unclocked 0 4]"
if {[llength $arrivals] == 0} {
  set failed_checks [list clock.registers]
  puts "$passed passed, $failed failed"
  exit 1
}

lassign [spread $arrivals] earliest latest
judge clock.insertion [expr {$latest <= $max_insertion}] \
  [format "latest arrival %.1f ps (at most %.0f)" $latest $max_insertion]
if {$design_name eq "plog_slice"} {
  judge clock.slice_skew [expr {$latest - $earliest <= $max_block_skew}] \
    [format "%.1f to %.1f ps, skew %.1f ps (at most %.0f)" $earliest $latest [expr {$latest - $earliest}] $max_block_skew]
} else {
  judge clock.skew [expr {$latest - $earliest <= $max_skew}] \
    [format "%.1f to %.1f ps over the block, skew %.1f ps (at most %.0f)" $earliest $latest [expr {$latest - $earliest}] $max_skew]
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inside {}
    foreach entry $arrivals {
      if {[string match "$slice/*" [lindex $entry 1]]} {
        lappend inside $entry
      }
    }
    if {![llength $inside]} {
      judge clock.$slice false "no register found under $slice"
      continue
    }
    lassign [spread $inside] slice_earliest slice_latest
    judge clock.$slice [expr {$slice_latest - $slice_earliest <= $max_block_skew}] \
      [format "%d clock pins, %.1f to %.1f ps, skew %.1f ps (at most %.0f)" [llength $inside] \
        $slice_earliest $slice_latest [expr {$slice_latest - $slice_earliest}] $max_block_skew]
  }
}

# A stored bad input must fail this one check and pass the others
if {[info exists ::env(CLOCK_EXPECT_FAILURE)] && $::env(CLOCK_EXPECT_FAILURE) ne ""} {
  set good [expr {$failed_checks eq [list $::env(CLOCK_EXPECT_FAILURE)]}]
  puts "[expr {$good ? "PASS" : "FAIL"}]: expected failure of $::env(CLOCK_EXPECT_FAILURE), failed: $failed_checks"
  puts "[expr {$good ? 1 : 0}] passed, [expr {$good ? 0 : 1}] failed"
  exit [expr {$good ? 0 : 1}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
