{
  "top": "im2col_slice_16",
  "files": [
    "build/im2col_16/src/rtl/im2col_pkg.sv",
    "build/im2col_16/src/rtl/clock_gate.sv",
    "build/im2col_16/src/rtl/fill_buffer.sv",
    "build/im2col_16/src/rtl/im2col_slice.sv",
    "build/im2col_16/src/rtl/layer_setup.sv",
    "build/im2col_16/src/rtl/line_buffer.sv",
    "build/im2col_16/src/rtl/mbist_engine.sv",
    "build/im2col_16/src/rtl/pad_formatter.sv",
    "build/im2col_16/src/rtl/row_fetch.sv",
    "build/im2col_16/src/rtl/row_walk.sv",
    "build/im2col_16/src/rtl/slot_tags.sv",
    "build/im2col_16/src/rtl/sram_256x64.sv",
    "build/im2col_16/src/rtl/tap_select.sv",
    "build/im2col_16/src/rtl/tap_sequence.sv",
    "build/im2col_16/src/rtl/window_array.sv",
    "build/im2col_16/src/rtl/window_load.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "im2col_tb",
    "files": [
      "build/im2col_16/src/rtl/apb_regfile.sv",
      "build/im2col_16/src/rtl/bank_arbiter.sv",
      "build/im2col_16/src/rtl/bist_report.sv",
      "build/im2col_16/src/rtl/clock_mux.sv",
      "build/im2col_16/src/rtl/im2col_top.sv",
      "build/im2col_16/src/rtl/jtag_tap.sv",
      "build/im2col_16/src/rtl/mbist_controller.sv",
      "build/im2col_16/src/rtl/net_write_port.sv",
      "build/im2col_16/src/rtl/read_crossbar.sv",
      "build/im2col_16/src/rtl/read_queue.sv",
      "build/im2col_16/src/rtl/reset_sync.sv",
      "build/im2col_16/src/rtl/start_control.sv",
      "build/im2col_16/src/rtl/sync_2ff.sv",
      "build/im2col_16/src/rtl/sync_2ff_clear.sv",
      "build/im2col_16/src/rtl/sync_async_clear.sv",
      "build/im2col_16/src/rtl/tile_bank.sv",
      "build/im2col_16/src/tb/im2col_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": ["tests/cases_16"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=groups",
      "+test=stride",
      "+test=dilation",
      "+test=backpressure",
      "+test=limits",
      "+test=random",
      "+test=core_reset",
      "+test=other_resets",
      "+test=arbitration",
      "+test=registers",
      "+test=bist_fault +ram_fault=u_slice1.*u_pair_b_high +ram_fault_next=u_slice0.*u_pair_a_low +ram_fault_next_ns=100000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/im2col_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/im2col_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
