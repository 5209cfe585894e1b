{
  "top": "plog_slice",
  "files": [
    "rtl/plog_pkg.sv",
    "rtl/plog_sync.sv",
    "rtl/plog_reset_sync.sv",
    "rtl/plog_clock_gate.sv",
    "rtl/plog_clock_mux.sv",
    "rtl/plog_test_mux.sv",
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
      "rtl/plog_txn_channel.sv",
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
      "tb/plog_model.sv",
      "tb/plog_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +macro_fault=u_slice0.u_log_buffer.g_bank[0].u_data_lo.u_macro,u_slice0.u_log_buffer.g_bank[1].u_data_lo.u_macro,u_slice0.u_log_buffer.g_bank[2].u_data_lo.u_macro,u_slice0.u_log_buffer.g_bank[3].u_data_lo.u_macro,u_slice1.u_log_buffer.g_bank[0].u_data_lo.u_macro,u_slice1.u_log_buffer.g_bank[1].u_data_lo.u_macro,u_slice1.u_log_buffer.g_bank[2].u_data_lo.u_macro,u_slice1.u_log_buffer.g_bank[3].u_data_lo.u_macro,u_slice2.u_log_buffer.g_bank[0].u_data_lo.u_macro,u_slice2.u_log_buffer.g_bank[1].u_data_lo.u_macro,u_slice2.u_log_buffer.g_bank[2].u_data_lo.u_macro,u_slice2.u_log_buffer.g_bank[3].u_data_lo.u_macro,u_slice3.u_log_buffer.g_bank[0].u_data_lo.u_macro,u_slice3.u_log_buffer.g_bank[1].u_data_lo.u_macro,u_slice3.u_log_buffer.g_bank[2].u_data_lo.u_macro,u_slice3.u_log_buffer.g_bank[3].u_data_lo.u_macro,u_txn_table.g_file[0].u_file.g_64x64.u_macro,u_slice0.u_log_buffer.g_bank[0].u_data_hi.u_macro,u_slice0.u_log_buffer.g_bank[1].u_data_hi.u_macro,u_slice0.u_log_buffer.g_bank[2].u_data_hi.u_macro,u_slice0.u_log_buffer.g_bank[3].u_data_hi.u_macro,u_slice1.u_log_buffer.g_bank[0].u_data_hi.u_macro,u_slice1.u_log_buffer.g_bank[1].u_data_hi.u_macro,u_slice1.u_log_buffer.g_bank[2].u_data_hi.u_macro,u_slice1.u_log_buffer.g_bank[3].u_data_hi.u_macro,u_slice2.u_log_buffer.g_bank[0].u_data_hi.u_macro,u_slice2.u_log_buffer.g_bank[1].u_data_hi.u_macro,u_slice2.u_log_buffer.g_bank[2].u_data_hi.u_macro,u_slice2.u_log_buffer.g_bank[3].u_data_hi.u_macro,u_slice3.u_log_buffer.g_bank[0].u_data_hi.u_macro,u_slice3.u_log_buffer.g_bank[1].u_data_hi.u_macro,u_slice3.u_log_buffer.g_bank[2].u_data_hi.u_macro,u_slice3.u_log_buffer.g_bank[3].u_data_hi.u_macro,u_txn_table.g_file[1].u_file.g_64x64.u_macro",
      "+test=bist_fault +macro_fault=u_slice0.u_log_buffer.g_bank[0].u_header.g_128x64.u_macro,u_slice0.u_log_buffer.g_bank[1].u_header.g_128x64.u_macro,u_slice0.u_log_buffer.g_bank[2].u_header.g_128x64.u_macro,u_slice0.u_log_buffer.g_bank[3].u_header.g_128x64.u_macro,u_slice1.u_log_buffer.g_bank[0].u_header.g_128x64.u_macro,u_slice1.u_log_buffer.g_bank[1].u_header.g_128x64.u_macro,u_slice1.u_log_buffer.g_bank[2].u_header.g_128x64.u_macro,u_slice1.u_log_buffer.g_bank[3].u_header.g_128x64.u_macro,u_slice2.u_log_buffer.g_bank[0].u_header.g_128x64.u_macro,u_slice2.u_log_buffer.g_bank[1].u_header.g_128x64.u_macro,u_slice2.u_log_buffer.g_bank[2].u_header.g_128x64.u_macro,u_slice2.u_log_buffer.g_bank[3].u_header.g_128x64.u_macro,u_slice3.u_log_buffer.g_bank[0].u_header.g_128x64.u_macro,u_slice3.u_log_buffer.g_bank[1].u_header.g_128x64.u_macro,u_slice3.u_log_buffer.g_bank[2].u_header.g_128x64.u_macro,u_slice3.u_log_buffer.g_bank[3].u_header.g_128x64.u_macro",
      "+test=bist_fault +macro_fault=u_slice0.u_coalescer.g_way[0].u_way_file.g_64x64.u_macro,u_slice0.u_coalescer.g_way[1].u_way_file.g_64x64.u_macro,u_slice0.u_coalescer.g_way[2].u_way_file.g_64x64.u_macro,u_slice0.u_coalescer.g_way[3].u_way_file.g_64x64.u_macro,u_slice1.u_coalescer.g_way[0].u_way_file.g_64x64.u_macro,u_slice1.u_coalescer.g_way[1].u_way_file.g_64x64.u_macro,u_slice1.u_coalescer.g_way[2].u_way_file.g_64x64.u_macro,u_slice1.u_coalescer.g_way[3].u_way_file.g_64x64.u_macro,u_slice2.u_coalescer.g_way[0].u_way_file.g_64x64.u_macro,u_slice2.u_coalescer.g_way[1].u_way_file.g_64x64.u_macro,u_slice2.u_coalescer.g_way[2].u_way_file.g_64x64.u_macro,u_slice2.u_coalescer.g_way[3].u_way_file.g_64x64.u_macro,u_slice3.u_coalescer.g_way[0].u_way_file.g_64x64.u_macro,u_slice3.u_coalescer.g_way[1].u_way_file.g_64x64.u_macro,u_slice3.u_coalescer.g_way[2].u_way_file.g_64x64.u_macro,u_slice3.u_coalescer.g_way[3].u_way_file.g_64x64.u_macro +macro_fault_writes=64",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_crossing +verilator+rand+reset+2 +verilator+seed+9",
      "+test=errors",
      "+test=capacity",
      "+test=review",
      "+test=random +seed=2 +rounds=2",
      "+test=random +seed=7 +rounds=3"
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
