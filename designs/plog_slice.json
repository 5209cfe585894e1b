{
  "top": "plog_slice",
  "files": [
    "rtl/plog_pkg.sv",
    "rtl/plog_sync.sv",
    "rtl/plog_reset_sync.sv",
    "rtl/plog_clock_gate.sv",
    "rtl/plog_clock_mux.sv",
    "rtl/plog_crc32c.sv",
    "rtl/plog_sram_64x256.sv",
    "rtl/plog_regfile.sv",
    "rtl/plog_march.sv",
    "rtl/plog_slice_bist.sv",
    "rtl/plog_intake.sv",
    "rtl/plog_coalescer.sv",
    "rtl/plog_log_buffer.sv",
    "rtl/plog_drain.sv",
    "rtl/plog_txn_state.sv",
    "rtl/plog_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "plog_tb",
    "files": [
      "rtl/plog_txn_tracker.sv",
      "rtl/plog_txn_table.sv",
      "rtl/plog_commit.sv",
      "rtl/plog_apb.sv",
      "rtl/plog_regs.sv",
      "rtl/plog_bist.sv",
      "rtl/plog.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeregfile_128x64.sv",
      "models/fakeregfile_64x64.sv",
      "tb/plog_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/plog_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/plog_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
