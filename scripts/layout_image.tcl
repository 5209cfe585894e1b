# -----------------------------------------------------------------------------
# layout_image.tcl: picture of a placed or routed DEF
# -----------------------------------------------------------------------------

# OpenROAD passes no arguments to a script, so the files come by environment:
#   QT_QPA_PLATFORM=offscreen LAYOUT_DEF=... LAYOUT_IMAGE=... [BLOCK_LEFS=...] \
#     openroad -exit scripts/layout_image.tcl

set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_IMAGE)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$master.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $def_file

# Outside the GUI only one display option can be given. A placed layout is
# drawn with the layers hidden, so that cells and macros show through the
# supply straps, and a routed one (LAYOUT_WIRES=1) with its wires.
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 600}]
if {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)} {
  save_image -width $width $png_file
} else {
  save_image -width $width -display_option {Layers/* false} $png_file
}
