{
  "top": "im2col_top",
  "files": [
    "rtl/im2col_pkg.sv",
    "rtl/apb_regfile.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bist_report.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/fill_buffer.sv",
    "rtl/im2col_slice.sv",
    "rtl/im2col_top.sv",
    "rtl/jtag_tap.sv",
    "rtl/layer_setup.sv",
    "rtl/line_buffer.sv",
    "rtl/mbist_controller.sv",
    "rtl/mbist_engine.sv",
    "rtl/net_write_port.sv",
    "rtl/pad_formatter.sv",
    "rtl/read_crossbar.sv",
    "rtl/read_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/row_fetch.sv",
    "rtl/row_walk.sv",
    "rtl/slot_tags.sv",
    "rtl/sram_256x64.sv",
    "rtl/start_control.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_clear.sv",
    "rtl/sync_async_clear.sv",
    "rtl/tap_select.sv",
    "rtl/tap_sequence.sv",
    "rtl/tile_bank.sv",
    "rtl/window_array.sv",
    "rtl/window_load.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "im2col_tb",
    "files": [
      "tb/im2col_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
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
    "fakeram_256x128",
    "fakeram_256x64",
    "im2col_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/im2col_top.sdc"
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
