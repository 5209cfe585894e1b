# -----------------------------------------------------------------------------
# plog_slice.toml: sign-off configuration of the slice partition
# -----------------------------------------------------------------------------

include = "signoff/plog_slice.limits.toml"
design  = "designs/plog_slice.json"

# The constraint audit walks each port's delays one by one. On the slice
# of commit c4ed255 it had covered its 1,709 ports once and 923 of them a
# second time in func mode at SS when the tools' standard time-out of 60
# minutes ended it, and mbist and shift ended the same way (run 29)
patience = 3

# Build folder, which a trial run may point elsewhere with -D build=DIR
[vars]
build = "build"

[files]
synth = "$build/plog_slice/synth/synth.v"
def   = "$build/plog_slice/eco.def"
gds   = "$build/plog_slice/eco.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/plog_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/plog_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plog_slice_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lib   = { slow = "$build/macro_views/fakeram7_64x256.lib", typical = "$build/macro_views/fakeram7_64x256.lib", fast = "$build/macro_views/fakeram7_64x256.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib   = { slow = "$build/macro_views/fakeregfile_128x64.lib", typical = "$build/macro_views/fakeregfile_128x64.lib", fast = "$build/macro_views/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib   = { slow = "$build/macro_views/fakeregfile_64x64.lib", typical = "$build/macro_views/fakeregfile_64x64.lib", fast = "$build/macro_views/fakeregfile_64x64.lib" }

# Estimated macro power of the requirements. Sign-off adds it to what a
# macro's Liberty view states, so the views above are the kit's with their
# power taken out (scripts/macro_views.py, make macro-views).
[power]
macro_mw.fakeram7_64x256    = 4.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64  = 1.5

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets of the Logger specification, section 10.4, as the slice's
# constraints set them: [early, late] in ns from the mean clock arrival
# Store channel, landed at the north pins and padded for hold in the slice
[[timing.port]]
name      = ["st_valid", "st_prior", "st_data*", "st_mask*", "st_line*", "st_id*"]
modes     = ["func", "mbist"]
input_ns  = [-0.045, 0.400]

[[timing.port]]
name      = ["st_ready"]
modes     = ["func", "mbist"]
output_ns = [-0.010, 0.410]

# Releases and writeback done
[[timing.port]]
name      = ["rl_*"]
modes     = ["func", "mbist"]
output_ns = [-0.010, 0.380]

[[timing.port]]
name      = ["wb_*"]
modes     = ["func", "mbist"]
input_ns  = [-0.040, 0.380]

# Log port and persist acknowledges, to and from the strip below
[[timing.port]]
name      = ["lg_credit"]
modes     = ["func", "mbist"]
input_ns  = [0.005, 0.270]

[[timing.port]]
name      = ["lg_valid", "lg_data*", "lg_addr*", "lg_tag*"]
modes     = ["func", "mbist"]
output_ns = [0.005, 0.300]

[[timing.port]]
name      = ["ak_*"]
modes     = ["func", "mbist"]
input_ns  = [0.000, 0.200]

# Tracker at the strip's centre
[[timing.port]]
name      = ["trk_begin_*", "trk_end_*", "trk_release_*", "trk_trunc_valid", "trk_trunc_mask*", "trk_persist*"]
modes     = ["func", "mbist"]
input_ns  = [0.040, 0.480]

[[timing.port]]
name      = ["trk_done_*", "trk_wb_*", "trk_trunc_done_*"]
modes     = ["func", "mbist"]
output_ns = [-0.005, 0.510]

# Reset, registers, status and BIST from the strip's west end
[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "mbist"]
input_ns  = [0.010, 0.460]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func", "mbist"]
input_ns  = [0.030, 0.540]

[[timing.port]]
name      = ["sts_*"]
modes     = ["func", "mbist"]
output_ns = [-0.005, 0.400]

[[timing.port]]
name      = ["bist_start"]
modes     = ["func", "mbist"]
input_ns  = [0.035, 0.460]

[[timing.port]]
name      = ["bist_busy", "bist_done", "bist_fail*"]
modes     = ["func", "mbist"]
output_ns = [0.020, 0.420]

# Scan ports outside shift mode, held idle by the tester
[[timing.port]]
name      = ["scan_in*", "scan_en"]
modes     = ["func", "mbist"]
input_ns  = [0.000, 0.400]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.000, 0.400]

# Scan shift at 100 MHz: the top's 3 ns from the tester plus its wiring.
# The early budgets stay the functional ones, since the same top registers
# and wires drive the pins in every mode.
[[timing.port]]
name      = ["st_valid", "st_prior", "st_data*", "st_mask*", "st_line*", "st_id*"]
modes     = ["shift"]
input_ns  = [-0.045, 3.5]

[[timing.port]]
name      = ["st_ready"]
modes     = ["shift"]
output_ns = [-0.010, 3.5]

[[timing.port]]
name      = ["rl_*"]
modes     = ["shift"]
output_ns = [-0.010, 3.5]

[[timing.port]]
name      = ["wb_*"]
modes     = ["shift"]
input_ns  = [-0.040, 3.5]

[[timing.port]]
name      = ["lg_credit"]
modes     = ["shift"]
input_ns  = [0.005, 3.5]

[[timing.port]]
name      = ["lg_valid", "lg_data*", "lg_addr*", "lg_tag*"]
modes     = ["shift"]
output_ns = [0.005, 3.5]

[[timing.port]]
name      = ["ak_*"]
modes     = ["shift"]
input_ns  = [0.000, 3.5]

[[timing.port]]
name      = ["trk_begin_*", "trk_end_*", "trk_release_*", "trk_trunc_valid", "trk_trunc_mask*", "trk_persist*"]
modes     = ["shift"]
input_ns  = [0.040, 3.5]

[[timing.port]]
name      = ["trk_done_*", "trk_wb_*", "trk_trunc_done_*"]
modes     = ["shift"]
output_ns = [-0.005, 3.5]

[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [0.010, 3.5]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["shift"]
input_ns  = [0.030, 3.5]

[[timing.port]]
name      = ["sts_*"]
modes     = ["shift"]
output_ns = [-0.005, 3.5]

[[timing.port]]
name      = ["bist_start"]
modes     = ["shift"]
input_ns  = [0.035, 3.5]

[[timing.port]]
name      = ["bist_busy", "bist_done", "bist_fail*"]
modes     = ["shift"]
output_ns = [0.020, 3.5]

[[timing.port]]
name      = ["scan_in*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.000, 3.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.000, 3.5]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
