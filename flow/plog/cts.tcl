# -----------------------------------------------------------------------------
# cts.tcl: top clock trunk, register tree and timing repair
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/trunk.tcl
source flow/plog/constraints.tcl

load_stage place

# Every clock net above the leaves is routed on the trunk's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

set slice_pins {}
set file_pins {}
foreach entry [detach_macro_clocks clk] {
  if {[regexp {^u_slice[0-9]+$} [lindex $entry 0]]} {
    lappend slice_pins $entry
  } else {
    lappend file_pins $entry
  }
}
set slice_pins [lsort -index 0 $slice_pins]

set block [ord::get_db_block]
set slice_bottom [microns [[[$block findInst [lindex $slice_pins 0 0]] getBBox] yMin]]
set run_y [expr {$slice_bottom - $macro_halo - $trunk_depth}]
set tap_net [build_clock_trunk clk $slice_pins $trunk_buffer $run_y $trunk_spacing]
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------

# The tree builder works only on the nets that it is given, so the trunk
# stays as placed. The nets behind the clock gates, the test clock mux and
# the other clock ports get their trees first. The register tree below the
# tap is built after them and balances the gates' registers with the rest.
set gated_nets [gated_clock_nets $tap_net]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {[$net getName] != "clk"} {
      lappend gated_nets [$net getName]
    }
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none -no_gate_clones -no_tree_balance
clock_tree_synthesis -clk_nets [$tap_net getName] -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none -no_gate_clones -no_tree_balance
hang_macro_clocks_below $file_pins $tap_net
detailed_placement

# -----------------------------------------------------------------------------
# Routing rules
# -----------------------------------------------------------------------------

# Double spacing alone. The router keeps no double width on this kit, whose
# cuts would have to be as wide as the wire, and writes such wires as taper.
create_ndr -name $clock_rule -spacing *2
rule_clock_trunk $clock_rule
foreach net $trunk_nets {
  assign_ndr -ndr $clock_rule -net [$net getName]
}
set_dont_touch [concat [lmap inst $trunk_cells {$inst getName}] [lmap net $trunk_nets {$net getName}]]

# -----------------------------------------------------------------------------
# Latency balance
# -----------------------------------------------------------------------------

# The tree builder takes no latency target, so the top's registers are
# brought to the slices' mean register arrival with buffers at the root of
# their tree. The slices' own tree delay comes from their slow timing view.
set tap_box [[[$tap_net getFirstOutput] getInst] getBBox]
set pad_location [list [microns [$tap_box xMin]] [microns [$tap_box yMin]]]
pad_tree_root $tap_net $clock_pad_buffer $pad_location $slice_pins \
  $block_views(plog_slice)/plog_slice_slow.lib $clock_top_lag $clock_pad_least $clock_pad_trims
rule_clock_trunk $clock_rule
detailed_placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

define_top_scenes
read_top_constraints 0
estimate_parasitics -placement
read_top_constraints
report_clock_latency -include_internal_latency -digits 1

repair_design
# Area counts for little in the strip (see the placement stage)
price_area_low 20
repair_timing -setup -setup_margin $cts_setup_margin
# Hold repair may use the kit's delay cells, which the placement's list
# bars. One of them takes the place of two to four buffers in the north port
# channel, where the store channel's hold repair puts its cells.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# -----------------------------------------------------------------------------
# Legalize and save
# -----------------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts
save_stage cts
