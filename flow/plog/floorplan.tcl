# -----------------------------------------------------------------------------
# floorplan.tcl: top outline, slices, strip, pins, taps and power grid
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

load_netlist
swap_scan_flops

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline follows from four slices and three channels in a row, at the
# 3:1 aspect ratio. A channel of rows above the slices holds the buffers of
# the north ports, and the strip along the south edge takes what is left.
set slices {}
for {set index 0} {$index < 4} {incr index} {
  lappend slices [find_macro "^u_slice$index\$"]
}
lassign [macro_size [lindex $slices 0]] slice_width slice_height

# Slice origins sit on a grid common to rows, sites and the pin layers'
# tracks, so that the slices' own tracks line up with the top's
set slice_x {}
for {set index 0} {$index < 4} {incr index} {
  lappend slice_x [snap_up [expr {$core_margin + $index * ($slice_width + $slice_channel)}] $slice_grid_x]
}
set die_width [snap_up [expr {[lindex $slice_x 3] + $slice_width + $core_margin}] $slice_grid_x]
set slice_y [snap_up [expr {$die_width / $block_aspect - $core_margin - $north_port_channel - $slice_height}] $slice_grid_y]
set die_height [snap_up [expr {$slice_y + $slice_height + $north_port_channel + $core_margin}] $row_height]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
lassign $core_box core_left core_bottom core_right core_top

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box
source $platform/openRoad/make_tracks.tcl
set_stage_rules

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

for {set index 0} {$index < 4} {incr index} {
  put_macro [lindex $slices $index] [lindex $slice_x $index] $slice_y R0
}
set strip_top [expr {$slice_y - $macro_halo}]

# Plain channels
# The channels between the slices carry wires only. Without this blockage the
# placer filled their rows with 5,800 cells, far from what they drive.
# The blockage is soft, because the rows' end and tap cells stay there. It
# ends at the slices' north edge, which leaves the port buffer rows free.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set channel_blockage [odb::dbBlockage_create [ord::get_db_block] \
  [expr {round($core_left * $units)}] [expr {round($strip_top * $units)}] \
  [expr {round($core_right * $units)}] [expr {round(($slice_y + $slice_height) * $units)}]]
$channel_blockage setSoft

lassign [netlist_areas] cell_area macro_area
set strip_area [expr {($core_right - $core_left) * ($strip_top - $core_bottom)}]
puts [format "Floorplan: die %.2f x %.2f um, slices at y %.2f, strip %.1f um high, strip cells %.0f um2 (%.1f%%)" \
  $die_width $die_height $slice_y [expr {$strip_top - $core_bottom}] $cell_area [expr {100 * $cell_area / $strip_area}]]

# -----------------------------------------------------------------------------
# Transaction table files
# -----------------------------------------------------------------------------

# The two files face each other across one keep-out channel at the centre of
# the strip, beside the tracker
set centre [expr {$die_width / 2}]
set table_files [list [find_macro {g_file\[0\][./]u_file[./]}] [find_macro {g_file\[1\][./]u_file[./]}]]
lassign [macro_size [lindex $table_files 0]] file_width file_height
set facing_gap [expr {2 * ($macro_halo + $file_macro_channel)}]
set file_y [snap_down [expr {($core_bottom + $strip_top - $file_height) / 2}] 0.048]
set file_x [snap_down [expr {$centre - $file_width - $facing_gap / 2}] $site_width]
put_macro [lindex $table_files 0] $file_x $file_y MY
set file_x [snap_up [expr {$centre + $facing_gap / 2}] $site_width]
put_macro [lindex $table_files 1] $file_x $file_y R0
pin_side_channel [lindex $table_files 0] [pin_side MY] $macro_halo $file_macro_channel
pin_side_channel [lindex $table_files 1] [pin_side R0] $macro_halo $file_macro_channel

# -----------------------------------------------------------------------------
# Strip groups
# -----------------------------------------------------------------------------

# The transaction channel is held at the west end, beside its pins, whose
# 370 ps budget leaves no time to cross the strip. The rest of the strip is
# placed by timing alone. A centre group for the tracker and commit port, and
# a west group for APB, left their registers on the groups' edges and cost
# 900 ps, because the logic between them was free to spread.
group_cells west_end $west_group_pattern \
  [list $core_left $core_bottom [expr {$core_left + $west_group_width}] $strip_top]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Each store, release, log and acknowledge pin lies straight above or below
# the pin of its slice
set die_top $die_height
for {set index 0} {$index < 4} {incr index} {
  set inst [lindex $slices $index]
  foreach port [ports_matching "^(st|rl|wb|lg|ak)${index}_"] {
    regsub {^(st|rl|wb|lg|ak)[0-9]_} $port {\1_} slice_pin
    set x [block_pin_x $inst $slice_pin]
    set y [expr {[regexp {^(st|rl|wb)} $port] ? $die_top : 0}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
  }
}

# Commit log port at the centre of the south edge
set centre_ports [concat [ports_matching {^lg4_}] [ports_matching {^ak4_}]]
pin_row $centre_ports south $pin_layer_vertical \
  [expr {$centre - $centre_port_span / 2}] [expr {$centre + $centre_port_span / 2}] $pin_min_pitch

# Transaction channel, APB and test on the west edge, beside the strip
set scan_pins {}
for {set chain 0} {$chain < [llength [ports_matching {^scan_in}]]} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_ports [concat \
  [ports_matching {^rst_n$}] \
  [ports_matching {^test_mode$}] \
  [ports_matching {^scan_en$}] \
  $scan_pins \
  [ports_matching {^tx_}] \
  [ports_matching {^apb_}]]
pin_column $west_ports west $pin_layer_horizontal [expr {$core_bottom + 4.0}] $strip_top $pin_min_pitch

# The clock enters at the southwest corner from the expander's spine
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$core_left + 1.0}] 0] -force_to_die_boundary

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Supply stripes of a placed slice: centre y of the lowest one, and the pitch
proc supply_stripes {inst net} {
  set offsets {}
  foreach mpin [[[$inst findITerm $net] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend offsets [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set offsets [lsort -integer $offsets]
  set origin [lindex [$inst getLocation] 1]
  return [list [microns [expr {$origin + [lindex $offsets 0]}]] \
    [microns [expr {[lindex $offsets 1] - [lindex $offsets 0]}]]]
}

# Slice geometry
set slice_step [expr {[lindex $slice_x 1] - [lindex $slice_x 0]}]
set slice_centre [expr {[lindex $slice_x 0] + $slice_width / 2}]
lassign [supply_stripes [lindex $slices 0] VDD] vdd_stripe_y stripe_pitch
lassign [supply_stripes [lindex $slices 0] VSS] vss_stripe_y
set stripe_gap [expr {fmod($vss_stripe_y - $vdd_stripe_y + $stripe_pitch, $stripe_pitch)}]

# The IR analysis of sign-off feeds a slice's current into its supply stripes
# at the slice's centre, so each net gets an M7 strap on either side of that
# centre, with M8 and M9 right above. M7 and M9 take a pitch that divides the
# slice step, which gives every slice the same grid.
set strap_pitch [expr {$slice_step / $straps_per_slice_step}]
set m7_pair [expr {$strap_m7_width + $strap_m7_spacing}]
set m9_pair [expr {$strap_m9_width + $strap_m9_spacing}]
proc grid_offset {position pitch origin} {
  return [expr {fmod($position - $origin, $pitch)}]
}

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}] \
  -number_of_straps [expr {int(($slice_y + $slice_height - $core_bottom - $strap_m6_pitch) / $strap_m6_pitch) + 1}]

# M6 pair of the north port channel
# The route stage takes out M5 stubs that start within 1 um of the slices'
# north pins. A regular strap just above the slices would start the VDD stubs
# there and leave the channel's VDD rails unfed for up to 75 um, so the regular
# set ends below the slices and the channel's pair sits at its top edge.
set north_vdd_y [expr {$core_top - $strap_m6_width}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -spacing $strap_m6_width \
  -starts_with GROUND -number_of_straps 1 \
  -offset [expr {$north_vdd_y - 2 * $strap_m6_width - $core_bottom}]

# M7 pairs across the block, and a second pair around each slice centre.
# The grid generator leaves out a second set of straps that comes within
# about 0.2 um of the first, so the outer pair keeps a wider gap.
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_pitch \
  -spacing $strap_m7_spacing -starts_with POWER \
  -offset [grid_offset [expr {$slice_centre - $m7_pair / 2}] $strap_pitch $core_left]
set outer_offset [expr {$m7_pair / 2 + $strap_m7_width + $centre_strap_gap}]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $slice_step \
  -spacing [expr {2 * $outer_offset - $strap_m7_width}] -starts_with GROUND \
  -offset [grid_offset [expr {$slice_centre - $outer_offset}] $slice_step $core_left]

# M8 over every supply stripe of the slices, M9 pairs across the block
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $stripe_pitch \
  -spacing [expr {$stripe_gap - $strap_m8_width}] -starts_with POWER \
  -offset [grid_offset $vdd_stripe_y $stripe_pitch $core_bottom]
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_pitch \
  -spacing $strap_m9_spacing -starts_with POWER \
  -offset [grid_offset [expr {$slice_centre - $m9_pair / 2}] $strap_pitch $core_left]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the spacing that the rule deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

define_pdn_grid -name slices -macro -cells plog_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width $strap_m5_width -pitch $macro_strap_m5_pitch -offset [expr {$macro_strap_m5_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

save_stage floorplan
