# -----------------------------------------------------------------------------
# equiv_job.tcl: inputs and job file of an eqcheck proof
# -----------------------------------------------------------------------------

lassign $argv level netlist folder
set synth build/$level/synth

# eqcheck refuses paths through links and inputs in its own folder, so the
# job lives in the real folder and its inputs one level below
file mkdir $folder/in
set folder [exec realpath $folder]

# -----------------------------------------------------------------------------
# Netlist without its scan outputs
# -----------------------------------------------------------------------------

# The chains are compared in no mode, so scan_out leaves the netlist as it
# leaves the reference, and scan_en is held low in the job
set channel [open $netlist]
set text [read $channel]
close $channel

regexp -indices "\\mmodule\\s+$level\\s*\\(" $text span
set start [lindex $span 0]
set end [string first ";" $text $start]
set header [string range $text $start $end]
regsub {,\s*scan_out\M} $header {} header
set text [string replace $text $start $end $header]
regsub {\moutput\s+(\[[^\]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text

set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel

# -----------------------------------------------------------------------------
# Hints from synthesis
# -----------------------------------------------------------------------------

file delete -force $folder/in/stages
file copy $synth/stages $folder/in/stages

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

set channel [open $synth/libs.txt]
set libraries {}
foreach library [split [string trim [read $channel]] "\n"] {
  # The proof runs in its own folder, and refuses paths through links
  lappend libraries [exec realpath $library]
}
close $channel

# An x, an undriven net or a case pragma of the RTL leaves the netlist free
# there, so the reference's x then matches any value
set channel [open $folder/ref.findings]
set findings [read $channel]
close $channel
set golden_x [expr {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings] ? "dont_care" : "free"}]

set clocks [expr {$level eq "plog" ? "\['clk', 'apb_clk'\]" : "\['clk'\]"}]

set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$level'"
puts $channel "verilog_design2_top: '$level'"
puts $channel "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: $clocks"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $::env(THREADS)"
puts $channel "budget_wall_s: 5400"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"

# Two asynchronous clocks at the top: the glitch and crossing guards cannot
# follow the handshake, and the crossings are signed off on their own
if {$level eq "plog"} {
  puts $channel "control_rule: off"
}
close $channel
