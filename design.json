{
  "top": "baryte_chip",
  "files": [
    "rtl/baryte_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/reset_ctrl.sv",
    "rtl/clock_ctrl.sv",
    "rtl/link_rx.sv",
    "rtl/gray_fifo.sv",
    "rtl/link_fifo.sv",
    "rtl/window_buffer.sv",
    "rtl/lane_sched.sv",
    "rtl/lane_sincos.sv",
    "rtl/lane_rotate.sv",
    "rtl/lane_discrim.sv",
    "rtl/lane_filter.sv",
    "rtl/lane_metric.sv",
    "rtl/lane.sv",
    "rtl/context_store.sv",
    "rtl/survivor_select.sv",
    "rtl/traceback.sv",
    "rtl/cmd_builder.sv",
    "rtl/cmd_fifo.sv",
    "rtl/cmd_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/mbist.sv",
    "rtl/baryte_core.sv",
    "rtl/baryte_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "link_in_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baryte_tb",
    "files": [
      "tb/baryte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=errors",
      "+test=overrun",
      "+test=gains",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_spi",
      "+test=coast",
      "+test=active",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/baryte_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/baryte/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
