# -----------------------------------------------------------------------------
# floorplan.tcl: slice outline, macros, pins, taps and power grid
# -----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

load_netlist

# Scan flops go in first, so that the core is sized on the cells to be placed
swap_scan_flops

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

lassign [netlist_areas] cell_area macro_area

set data_lo [find_macro {g_bank\[0\][./]u_data_lo[./]}]
lassign [macro_size $data_lo] data_width data_height
set column_height [expr {4 * $data_height + 2 * $macro_halo}]

set side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
if {$side < $column_height} {
  set side $column_height
}
set side [snap_up $side $row_height]
set height $side
while {($side + 2 * $core_margin) * ($height + 2 * $core_margin) > $die_area_goal
       && $height - $core_height_step >= $column_height} {
  set height [expr {$height - $core_height_step}]
}
set die_side [expr {$side + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
set core_min $core_margin
set core_max [expr {$core_margin + $side}]
set core_top [expr {$core_margin + $height}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $side $height $die_side $die_height [expr {($cell_area + $macro_area) / ($side * $height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_height] \
  -core_area [list $core_min $core_min $core_max $core_top]
source $platform/openRoad/make_tracks.tcl
set_stage_rules

# -----------------------------------------------------------------------------
# Data macros
# -----------------------------------------------------------------------------

# Bank b sits in row b from the south. The low halves stand against the west
# edge, mirrored so that their pins face the centre, and the high halves
# against the east edge.
# Macro origins stay on the M4 pitch, so that the M4 pins land on tracks.
# Abutting banks left six M4 spacing faults between their supply bars, so
# the banks stand one M4 pitch pair apart.
set m4_pitch 0.048
set bank_pitch [expr {$data_height + $data_macro_gap}]
set column_bottom [snap_down [expr {$core_min + ($height - 4 * $bank_pitch) / 2}] $m4_pitch]
set west_x $core_min
set east_x [snap_down [expr {$core_max - $data_width}] $site_width]

for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$column_bottom + $bank * $bank_pitch}]
  set low [find_macro [format {g_bank\[%d\][./]u_data_lo[./]} $bank]]
  set high [find_macro [format {g_bank\[%d\][./]u_data_hi[./]} $bank]]
  put_macro $low $west_x $y MY
  put_macro $high $east_x $y R0
  pin_side_channel $low [pin_side MY] $macro_halo $data_macro_channel
  pin_side_channel $high [pin_side R0] $macro_halo $data_macro_channel
}

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------

# Files stand in two facing pairs about the centre line: way files under the
# intake at the north edge, header files above the drain at the south edge.
# Header word 1 of bank b lives in file b xor 1, so each header pair is one
# such couple.
proc place_file_row {patterns y} {
  global die_side macro_halo file_macro_channel file_pair_gap site_width header_file_shift track_period
  set first [find_macro [lindex $patterns 0]]
  lassign [macro_size $first] width height
  set facing_gap [expr {2 * ($macro_halo + $file_macro_channel)}]
  set pair_width [expr {2 * $width + $facing_gap}]
  set x [snap_down [expr {$die_side / 2 - $pair_width - $file_pair_gap / 2}] $site_width]
  set row_x $x
  set index 0
  foreach pattern $patterns {
    set inst [find_macro $pattern]
    set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
    # The 128x64 files in R0 have their pins where the router cannot reach
    # them clear of the file's own M4 supply bars (over 500 faults). Moved
    # 24 nm west, off the site grid, they route clean.
    set place_x $x
    if {$orientation == "R0" && [[$inst getMaster] getName] == "fakeregfile_128x64"} {
      set place_x [expr {$x + $header_file_shift}]
    }
    put_macro $inst $place_x $y $orientation
    pin_side_channel $inst [pin_side $orientation] $macro_halo $file_macro_channel
    # Each pair starts a whole number of track periods after the first, so
    # that its pins meet the M3 and M5 tracks exactly as the first pair's do.
    # With the second pair 12 nm further on the M5 tracks, the router left
    # about 800 faults at its pins, hemmed in by the files' M4 supply bars.
    if {$index % 2 == 0} {
      set x [snap_up [expr {$x + $width + $facing_gap}] $site_width]
    } else {
      set x [expr {$row_x + [snap_up [expr {$x + $width + $file_pair_gap - $row_x}] $track_period]}]
    }
    incr index
  }
}

set way_patterns {}
set header_patterns {}
for {set index 0} {$index < 4} {incr index} {
  lappend way_patterns [format {g_way\[%d\][./]u_way_file[./]} $index]
  lappend header_patterns [format {g_bank\[%d\][./]u_header[./]} $index]
}

lassign [macro_size [find_macro [lindex $way_patterns 0]]] way_width way_height
set way_y [snap_down [expr {$core_top - $way_files_from_north - $way_height}] $m4_pitch]
place_file_row $way_patterns $way_y

set header_y [snap_up [expr {$core_min + $header_files_from_south}] $m4_pitch]
place_file_row $header_patterns $header_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pins run between the keep-out channels of the two data columns. The low
# half of each 512-bit bus lies west of the centre, the high half east of it,
# and the clock pin sits at the centre of the south edge.
set pin_west [expr {$west_x + $data_width + $macro_halo + $data_macro_channel}]
set pin_east [expr {$east_x - $macro_halo - $data_macro_channel}]
set centre [expr {$die_side / 2}]
set centre_west [expr {$centre - $clock_pin_gap}]
set centre_east [expr {$centre + $clock_pin_gap}]

proc data_with_mask {data mask first_byte last_byte} {
  set ports {}
  for {set byte $first_byte} {$byte <= $last_byte} {incr byte} {
    lappend ports {*}[bus_bits $data [expr {8 * $byte}] [expr {8 * $byte + 7}]] "$mask\[$byte\]"
  }
  return $ports
}

# North: store channel, release and writeback done
set north_west [concat \
  [data_with_mask st_data st_mask 0 31] \
  [ports_matching {^st_line}] \
  [ports_matching {^st_id}] \
  [ports_matching {^st_prior$}] \
  [ports_matching {^st_valid$}]]
set north_east [concat \
  [ports_matching {^st_ready$}] \
  [ports_matching {^rl_}] \
  [ports_matching {^wb_}] \
  [data_with_mask st_data st_mask 32 63]]
pin_row $north_west north $pin_layer_vertical $pin_west $centre_west $pin_min_pitch
pin_row $north_east north $pin_layer_vertical $centre_east $pin_east $pin_min_pitch

# South: log port, acknowledge, tracker, configuration, status, BIST and test
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_west [concat \
  [bus_bits lg_data 0 255] \
  [ports_matching {^lg_(addr|tag|valid|credit)}] \
  [ports_matching {^ak_}] \
  [ports_matching {^cfg_}] \
  [ports_matching {^trk_(begin|end|ended|done)_}]]
set south_east [concat \
  [ports_matching {^trk_(release|wb|trunc|trunc_done)_}] \
  [ports_matching {^trk_persist}] \
  [ports_matching {^sts_}] \
  [ports_matching {^bist_}] \
  [ports_matching {^rst_n$}] \
  [ports_matching {^test_mode$}] \
  [ports_matching {^scan_en$}] \
  $scan_pins \
  [bus_bits lg_data 256 511]]
pin_row $south_west south $pin_layer_vertical $pin_west $centre_west $pin_min_pitch
pin_row $south_east south $pin_layer_vertical $centre_east $pin_east $pin_min_pitch
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre 0] -force_to_die_boundary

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

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supply pins are M4 bars, so each macro gets its own M5 straps
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width $strap_m5_width -pitch $macro_strap_m5_pitch -offset [expr {$macro_strap_m5_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

save_stage floorplan
