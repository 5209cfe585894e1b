# -----------------------------------------------------------------------------
# plog.toml: sign-off configuration of the logger top level
# -----------------------------------------------------------------------------

include = "signoff/plog.limits.toml"
design  = "designs/plog.json"

# Build folder, which a trial run may point elsewhere with -D build=DIR
[vars]
build = "build"

[files]
synth = "$build/plog/synth/synth.v"
def   = "$build/plog/finish.def"
gds   = "$build/plog/finish.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/plog_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/plog_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plog_shift.sdc"]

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

# The hardened slice, placed four times
[[macro]]
name = "plog_slice"
lef  = "$build/plog_slice/views/plog_slice.lef"
gds  = "$build/plog_slice/views/plog_slice.gds"
lib  = { slow = "$build/plog_slice/views/plog_slice_slow.lib", typical = "$build/plog_slice/views/plog_slice_typical.lib", fast = "$build/plog_slice/views/plog_slice_fast.lib" }

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Scan ports outside shift mode, where the tester leaves them idle. The
# layout gates each scan output with test_mode at the port, so its budget
# bounds no path while test_mode is 0; scan_in keeps its hold.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion, released through plog_reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester drives the resets on the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req*"]
reason = "APB request into the core clock through u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack*", "rst_b_n*"]
reason = "core acknowledge and core reset state into the APB clock through u_apb.u_ack_sync and u_apb.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_addr*", "u_apb.hold_wdata*", "u_apb.hold_write*"]
reason = "held from the request until its acknowledge, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.resp_rdata*", "u_regs.resp_error*"]
reason = "held from the acknowledge until the request falls, and read by the APB side only after the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D flops are swapped in after the floorplan and the chains are stitched by location after global placement"
