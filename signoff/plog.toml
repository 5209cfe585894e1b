# -----------------------------------------------------------------------------
# plog.toml: sign-off configuration of the logger top level
# -----------------------------------------------------------------------------

include = "signoff/plog.limits.toml"
design  = "designs/plog.json"

# The constraint audit walks each port's delays one by one, which outran
# the tools' standard time-out of 60 minutes on the slice (run 29)
patience = 3

# Build folder, which a trial run may point elsewhere with -D build=DIR
[vars]
build = "build"

[files]
synth = "$build/plog/synth/synth.v"
def   = "$build/plog/eco.def"
gds   = "$build/plog/eco.gds"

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
# power taken out (scripts/macro_views.py, make macro-views). Each slice
# counts with the power of the slice's own whole run, which must stand in
# the build folder first.
[power]
macro_mw.fakeregfile_64x64 = 1.5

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

# Outside shift mode scan_in has a false setup path and so counts as an
# asynchronous input. It reaches only scan inputs (SI), which scan_en at 0
# leaves unselected.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func", "mbist"]
reason = "scan_en at 0 leaves every scan input unselected; the equivalence proofs of both levels with scan_en held at 0 show that nothing depends on scan_in"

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
reason = "loaded only when the core takes a request and never reset, so held from the acknowledge until the core takes the next request, across a core reset, and read by the APB side only after the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Constant outputs and unread inputs
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
          "lg4_data[22]", "lg4_data[23]", "lg4_data[26]", "lg4_data[27]", "lg4_data[28]", "lg4_data[29]", "lg4_data[30]", "lg4_data[31]",
          "lg4_data[32]", "lg4_data[33]", "lg4_data[34]", "lg4_data[35]", "lg4_data[36]", "lg4_data[37]", "lg4_data[38]", "lg4_data[39]",
          "lg4_data[40]", "lg4_data[41]", "lg4_data[42]", "lg4_data[43]", "lg4_data[44]", "lg4_data[45]", "lg4_data[46]", "lg4_data[47]",
          "lg4_data[48]", "lg4_data[49]", "lg4_data[50]", "lg4_data[51]", "lg4_data[52]", "lg4_data[53]", "lg4_data[54]", "lg4_data[55]",
          "lg4_data[56]", "lg4_data[57]", "lg4_data[58]", "lg4_data[59]", "lg4_data[60]", "lg4_data[61]", "lg4_data[62]", "lg4_data[63]",
          "lg4_data[88]", "lg4_data[89]", "lg4_data[90]", "lg4_data[91]", "lg4_data[92]", "lg4_data[93]", "lg4_data[94]", "lg4_data[95]",
          "lg4_data[120]", "lg4_data[121]", "lg4_data[122]", "lg4_data[123]", "lg4_data[124]", "lg4_data[125]", "lg4_data[126]", "lg4_data[127]",
          "lg4_data[152]", "lg4_data[153]", "lg4_data[154]", "lg4_data[155]", "lg4_data[156]", "lg4_data[157]", "lg4_data[158]", "lg4_data[159]",
          "lg4_data[184]", "lg4_data[185]", "lg4_data[186]", "lg4_data[187]", "lg4_data[188]", "lg4_data[189]", "lg4_data[190]", "lg4_data[191]",
          "lg4_data[216]", "lg4_data[217]", "lg4_data[218]", "lg4_data[219]", "lg4_data[220]", "lg4_data[221]", "lg4_data[222]", "lg4_data[223]",
          "lg4_data[224]", "lg4_data[225]", "lg4_data[226]", "lg4_data[227]", "lg4_data[228]", "lg4_data[229]", "lg4_data[230]", "lg4_data[231]",
          "lg4_data[232]", "lg4_data[233]", "lg4_data[234]", "lg4_data[235]", "lg4_data[236]", "lg4_data[237]", "lg4_data[238]", "lg4_data[239]",
          "lg4_data[240]", "lg4_data[241]", "lg4_data[242]", "lg4_data[243]", "lg4_data[244]", "lg4_data[245]", "lg4_data[246]", "lg4_data[247]",
          "lg4_data[248]", "lg4_data[249]", "lg4_data[250]", "lg4_data[251]", "lg4_data[252]", "lg4_data[253]", "lg4_data[254]", "lg4_data[255]",
          "lg4_data[256]", "lg4_data[257]", "lg4_data[258]", "lg4_data[259]", "lg4_data[260]", "lg4_data[261]", "lg4_data[262]", "lg4_data[263]",
          "lg4_data[264]", "lg4_data[265]", "lg4_data[266]", "lg4_data[267]", "lg4_data[268]", "lg4_data[269]", "lg4_data[270]", "lg4_data[271]",
          "lg4_data[272]", "lg4_data[273]", "lg4_data[274]", "lg4_data[275]", "lg4_data[276]", "lg4_data[277]", "lg4_data[278]", "lg4_data[279]",
          "lg4_data[280]", "lg4_data[281]", "lg4_data[282]", "lg4_data[283]", "lg4_data[284]", "lg4_data[285]", "lg4_data[286]", "lg4_data[287]",
          "lg4_data[288]", "lg4_data[289]", "lg4_data[290]", "lg4_data[291]", "lg4_data[292]", "lg4_data[293]", "lg4_data[294]", "lg4_data[295]",
          "lg4_data[296]", "lg4_data[297]", "lg4_data[298]", "lg4_data[299]", "lg4_data[300]", "lg4_data[301]", "lg4_data[302]", "lg4_data[303]",
          "lg4_data[304]", "lg4_data[305]", "lg4_data[306]", "lg4_data[307]", "lg4_data[308]", "lg4_data[309]", "lg4_data[310]", "lg4_data[311]",
          "lg4_data[312]", "lg4_data[313]", "lg4_data[314]", "lg4_data[315]", "lg4_data[316]", "lg4_data[317]", "lg4_data[318]", "lg4_data[319]",
          "lg4_data[320]", "lg4_data[321]", "lg4_data[322]", "lg4_data[323]", "lg4_data[324]", "lg4_data[325]", "lg4_data[326]", "lg4_data[327]",
          "lg4_data[328]", "lg4_data[329]", "lg4_data[330]", "lg4_data[331]", "lg4_data[332]", "lg4_data[333]", "lg4_data[334]", "lg4_data[335]",
          "lg4_data[336]", "lg4_data[337]", "lg4_data[338]", "lg4_data[339]", "lg4_data[340]", "lg4_data[341]", "lg4_data[342]", "lg4_data[343]",
          "lg4_data[344]", "lg4_data[345]", "lg4_data[346]", "lg4_data[347]", "lg4_data[348]", "lg4_data[349]", "lg4_data[350]", "lg4_data[351]",
          "lg4_data[352]", "lg4_data[353]", "lg4_data[354]", "lg4_data[355]", "lg4_data[356]", "lg4_data[357]", "lg4_data[358]", "lg4_data[359]",
          "lg4_data[360]", "lg4_data[361]", "lg4_data[362]", "lg4_data[363]", "lg4_data[364]", "lg4_data[365]", "lg4_data[366]", "lg4_data[367]",
          "lg4_data[368]", "lg4_data[369]", "lg4_data[370]", "lg4_data[371]", "lg4_data[372]", "lg4_data[373]", "lg4_data[374]", "lg4_data[375]",
          "lg4_data[376]", "lg4_data[377]", "lg4_data[378]", "lg4_data[379]", "lg4_data[380]", "lg4_data[381]", "lg4_data[382]", "lg4_data[383]",
          "lg4_data[384]", "lg4_data[385]", "lg4_data[386]", "lg4_data[387]", "lg4_data[388]", "lg4_data[389]", "lg4_data[390]", "lg4_data[391]",
          "lg4_data[392]", "lg4_data[393]", "lg4_data[394]", "lg4_data[395]", "lg4_data[396]", "lg4_data[397]", "lg4_data[398]", "lg4_data[399]",
          "lg4_data[400]", "lg4_data[401]", "lg4_data[402]", "lg4_data[403]", "lg4_data[404]", "lg4_data[405]", "lg4_data[406]", "lg4_data[407]",
          "lg4_data[408]", "lg4_data[409]", "lg4_data[410]", "lg4_data[411]", "lg4_data[412]", "lg4_data[413]", "lg4_data[414]", "lg4_data[415]",
          "lg4_data[416]", "lg4_data[417]", "lg4_data[418]", "lg4_data[419]", "lg4_data[420]", "lg4_data[421]", "lg4_data[422]", "lg4_data[423]",
          "lg4_data[424]", "lg4_data[425]", "lg4_data[426]", "lg4_data[427]", "lg4_data[428]", "lg4_data[429]", "lg4_data[430]", "lg4_data[431]",
          "lg4_data[432]", "lg4_data[433]", "lg4_data[434]", "lg4_data[435]", "lg4_data[436]", "lg4_data[437]", "lg4_data[438]", "lg4_data[439]",
          "lg4_data[440]", "lg4_data[441]", "lg4_data[442]", "lg4_data[443]", "lg4_data[444]", "lg4_data[445]", "lg4_data[446]", "lg4_data[447]",
          "lg4_data[448]", "lg4_data[449]", "lg4_data[450]", "lg4_data[451]", "lg4_data[452]", "lg4_data[453]", "lg4_data[454]", "lg4_data[455]",
          "lg4_data[456]", "lg4_data[457]", "lg4_data[458]", "lg4_data[459]", "lg4_data[460]", "lg4_data[461]", "lg4_data[462]", "lg4_data[463]",
          "lg4_data[464]", "lg4_data[465]", "lg4_data[466]", "lg4_data[467]", "lg4_data[468]", "lg4_data[469]", "lg4_data[470]", "lg4_data[471]",
          "lg4_data[472]", "lg4_data[473]", "lg4_data[474]", "lg4_data[475]", "lg4_data[476]", "lg4_data[477]", "lg4_data[478]", "lg4_data[479]"]
reason = "the zero fields of a commit or head record and the upper six bits of its type (Logger interface specification, section 7.3)"

[[allow]]
what   = "constant_output"
names  = ["lg4_tag[3]", "lg4_tag[4]", "lg4_tag[5]", "lg4_tag[6]", "lg4_tag[7]"]
reason = "at most eight records are in flight on log port 4, and a record's tag is its flight slot (Logger specification, section 2.6)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the byte offset of the word-aligned registers"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D flops are swapped in after the floorplan and the chains are stitched by location after global placement"
