# -----------------------------------------------------------------------------
# plog_slice.toml: sign-off configuration of the slice partition
# -----------------------------------------------------------------------------

include = "signoff/plog_slice.limits.toml"
design  = "designs/plog_slice.json"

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

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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

# North pins lie under the block's own pins: the top's budget plus 20 ps for
# its port buffer and the short drop to the slice
[[timing.port]]
name      = ["st_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = ["rl_*", "wb_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Log port to the strip's boundary registers just below the south pins
[[timing.port]]
name      = ["lg_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.150]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = ["ak_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.150]

# Tracker at the strip's centre, up to 350 um away for an outer slice
[[timing.port]]
name      = ["trk_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.350]

# Reset, registers, status and BIST at the strip's west end, up to 750 um away
[[timing.port]]
name      = ["rst_n", "cfg_*", "sts_*", "bist_*", "scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan shift at 100 MHz: the top's 3 ns from the tester plus its wiring
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
