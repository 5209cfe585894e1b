# -----------------------------------------------------------------------------
# plog_interfaces.sdc: top-level port budgets, crossings and derates
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Core clock interfaces
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Sign-off times
# one corner in each session, where one register serves as the reference for
# both the late and the early delays. A layout session holds the slow and the
# fast corner together; it may name, in port_reference(CLOCK,late) and
# port_reference(CLOCK,early), the register nearest each corner's own mean,
# so that setup counts from the slow one and hold from the fast one.
source /opt/signoff/sdc.tcl

proc port_reference {clock kind} {
  if {[info exists ::port_reference($clock,$kind)]} {
    return [list -clock $clock -reference_pin [get_pins $::port_reference($clock,$kind)]]
  }
  return [at_mean_arrival $clock]
}

set core_late  [port_reference clk late]
set core_early [port_reference clk early]

proc input_budget {ps ports} {
  set_input_delay {*}$::core_late -max $ps $ports
  set_input_delay {*}$::core_early -min 0 $ports
}

# The output budgets are kept for the repair stage, which times some of them
# as flat timing of the whole block reads them
set ::output_budgets {}

proc output_budget {ps ports} {
  set_output_delay {*}$::core_late -max $ps $ports
  set_output_delay {*}$::core_early -min 0 $ports
  lappend ::output_budgets $ps $ports
}

# North: store channels
input_budget  330 [get_ports {st*_valid st*_prior st*_data* st*_mask* st*_line* st*_id*}]
output_budget 330 [get_ports st*_ready]

# North: releases and writeback done
output_budget 300 [get_ports {rl*_valid rl*_mask*}]
input_budget  300 [get_ports {wb*_valid wb*_id*}]

# South: log ports, credits and persist acknowledges
output_budget 400 [get_ports {lg*_valid lg*_data* lg*_addr* lg*_tag*}]
input_budget  400 [get_ports {lg*_credit ak*_valid ak*_tag*}]

# West: transaction channel
input_budget  370 [get_ports {tx_valid tx_end tx_id*}]
output_budget 370 [get_ports tx_ready]

# West: scan ports outside shift mode, where the tester leaves them idle.
# The layout gates each scan output with test_mode at the port, so with
# test_mode at 0 its budget bounds no path; scan_en is held by case analysis
# in the functional and BIST modes, and scan_in keeps only its hold.
input_budget  100 [get_ports {scan_in* scan_en}]
output_budget 100 [get_ports scan_out*]

# -----------------------------------------------------------------------------
# APB clock interface
# -----------------------------------------------------------------------------

set apb_late  [port_reference apb_clk late]
set apb_early [port_reference apb_clk early]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_pwdata*
                            apb_paddr[2] apb_paddr[3] apb_paddr[4] apb_paddr[5] apb_paddr[6]
                            apb_paddr[7] apb_paddr[8] apb_paddr[9] apb_paddr[10] apb_paddr[11]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_late  -max 4000 $apb_inputs
set_input_delay  {*}$apb_early -min 0    $apb_inputs
set_output_delay {*}$apb_late  -max 4000 $apb_outputs
set_output_delay {*}$apb_early -min 0    $apb_outputs

# The byte offset of the word-aligned registers, apb_paddr[1:0], drives
# nothing. Counted from a register's clock pin, an input that drives nothing
# is taken by the timer for an unconstrained endpoint, so these two count
# from the clock's edge.
set_input_delay  -clock apb_clk -max 4000 [get_ports {apb_paddr[0] apb_paddr[1]}]
set_input_delay  -clock apb_clk -min 0    [get_ports {apb_paddr[0] apb_paddr[1]}]

# -----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# -----------------------------------------------------------------------------

# APB to core: the request passes a two-stage synchronizer, and the address,
# write data and direction are held until it has been seen. One core period
# bounds them all, so the held words settle before the synchronized request.
set_max_delay 740 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk] ;# hold is meaningless across asynchronous clocks

# Core to APB: the acknowledge, the read data it qualifies and the core reset
# state, all bounded to one core period like the other direction
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk] ;# hold is meaningless across asynchronous clocks

# Both resets clear their synchronizers at once and are released by a clock
# edge inside, so only the wire to the synchronizer is bounded
set_max_delay 740 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}] ;# asynchronous assertion, no hold relation

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so they carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
