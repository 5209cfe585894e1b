# -----------------------------------------------------------------------------
# place.tcl: top placement, scan stitching and timing repair
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/route.tcl

load_stage floorplan

# The strip's cells fill about a tenth of its free area, so area counts for
# little here. At the default price of area the repair left a 240 um wire
# from the transaction channel to the tracker with no buffer (-77.8 ps,
# run 19).
price_area_low 20

# -----------------------------------------------------------------------------
# First placement and scan chains
# -----------------------------------------------------------------------------

global_placement -density $place_density
stitch_scan_chains $scan_chains

# -----------------------------------------------------------------------------
# Scan outputs held outside test mode
# -----------------------------------------------------------------------------

# The chains of the east slices cross the whole block to the west edge, about
# 900 um, which no core cycle covers. Outside test mode a scan output
# carries nothing, so each is gated by test_mode at its port and held at 0
# there. The functional and BIST modes then hold these paths constant, and
# the shift mode times them at 10 ns. The chain's last register keeps its
# net and every load on it, the gate's input joins that net, and the port
# moves to a net of its own. The last register may also drive a block
# output (lg4_data[24] ended chain 3 after the slice views of commit
# 3cf15e9), which must stay on the register and not behind the gate. A
# buffer drives the port from the gate, since port buffering passes over
# the gate's kept output.
proc gate_scan_outputs {gate_master buffer_master test_port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_master]
  set buffer [[ord::get_db] findMaster $buffer_master]
  set test_net [port_net $block $test_port]
  set gates {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_out\[([0-9]+)\]$} $name -> index]} {
      continue
    }
    set outer [$bterm getNet]
    if {$outer == "NULL"} {
      error "scan output $name has no net"
    }
    set inst [odb::dbInst_create $block $master scan_gate_out_$index]
    set driver [odb::dbInst_create $block $buffer scan_port_buffer_$index]
    # A slice's chain output that runs straight to the port carries the
    # port's name: it takes the gate's name, and the port net the port's
    if {[$outer getName] eq $name} {
      $outer rename scan_gate_out_${index}_net
    }
    set gated [odb::dbNet_create $block scan_gate_out_${index}_gated]
    if {[$block findNet $name] == "NULL"} {
      set port_side [odb::dbNet_create $block $name]
    } else {
      set port_side [odb::dbNet_create $block scan_gate_out_${index}_port]
    }
    $bterm disconnect
    $bterm connect $port_side
    [$inst findITerm A] connect $outer
    [$inst findITerm B] connect $test_net
    [$inst findITerm Y] connect $gated
    [$driver findITerm A] connect $gated
    [$driver findITerm Y] connect $port_side
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach cell [list $inst $driver] {
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
    }
    lappend gates [$inst getName] [$driver getName]
  }
  if {[llength $gates] != 2 * $::all_chains} {
    error "gated [expr {[llength $gates] / 2}] scan outputs, expected $::all_chains"
  }
  set_dont_touch $gates
  puts "Scan: [expr {[llength $gates] / 2}] scan outputs gated by $test_port"
}

gate_scan_outputs $scan_gate_cell $scan_port_buffer test_mode

# Shift paths
# Scan data moves only in shift mode, where clk runs at 10 ns and the shift
# mode's constraints time it. The top's chains cross between the strip's
# groups, so the layout gives their scan inputs ten core cycles for setup and
# keeps their hold check.
set_multicycle_path -setup 10 -to [get_pins */SI]
set_multicycle_path -hold  9  -to [get_pins */SI]

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------

# The clock stays ideal until the tree is built
global_placement -timing_driven -skip_initial_place -density $place_density

# Legalize ahead of repair. The strip's regions move cells by up to 300 um in
# legalization, which undid a repair made on the global placement.
detailed_placement
estimate_parasitics -placement

# Repair leaves a net under case analysis unbuffered, so test_mode is freed
# while the design is repaired, to get its buffer tree to every wrapper
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports test_mode]

# The store channels and writeback done pass the top with a port buffer and
# wire alone. The slices pad their hold between their pins and the landing
# registers, and a hold cell here cost up to 86 ps of the channel's setup at
# SS, where flat timing missed by 8 ps with 108 ps of hold in hand.
set pass_buffers [input_chain_buffers [get_ports {st*_valid st*_prior st*_data* st*_mask* st*_line* st*_id* wb*_valid wb*_id*}]]
set pass_nets {}
foreach inst $pass_buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pass_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [concat [lmap inst $pass_buffers {$inst getName}] [lsort -unique $pass_nets]]
puts "Ports: [llength $pass_buffers] store and writeback port buffers kept as they are"
repair_timing -setup -setup_margin $setup_margin

# -----------------------------------------------------------------------------
# Legalize and save
# -----------------------------------------------------------------------------

# Legalization can leave a long strip net on a small driver, so repair runs
# once more on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage place
save_stage place
