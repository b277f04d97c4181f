{
  "top": "eq_slice",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_128x64.sv",
    "rtl/eq_slice_cross.sv",
    "rtl/eq_slice_datapath.sv",
    "rtl/eq_slice_gradient_lane.sv",
    "rtl/eq_slice_gradient.sv",
    "rtl/eq_slice_taps.sv",
    "rtl/eq_slice_update.sv",
    "rtl/eq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "eq_cluster_tb",
    "files": [
      "rtl/eq_reset_sync.sv",
      "rtl/eq_cluster_resets.sv",
      "rtl/eq_cluster_station.sv",
      "rtl/eq_cluster_samples.sv",
      "rtl/eq_cluster_outputs.sv",
      "rtl/eq_cluster_funnel.sv",
      "rtl/eq_update_ctrl.sv",
      "rtl/eq_axi_crossing.sv",
      "rtl/eq_axi_slave.sv",
      "rtl/eq_axi_forward.sv",
      "rtl/eq_cluster.sv",
      "tb/eq_tb_pkg.sv",
      "tb/eq_stream.sv",
      "tb/eq_axi_master.sv",
      "tb/eq_axi_monitor.sv",
      "tb/eq_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stride64",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=phases",
      "+test=full_scale",
      "+test=adapt",
      "+test=xcheck"
    ],
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/plan.rst",
  "model": "model/eq_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_slice/config.mk",
    "sdc": [
      "constraints/eq_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
