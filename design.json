{
  "top": "cfr",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_window_ram.sv",
    "rtl/cfr_hist_ram.sv",
    "rtl/cfr_power.sv",
    "rtl/cfr_peak_detect.sv",
    "rtl/cfr_rsqrt.sv",
    "rtl/cfr_engine_alloc.sv",
    "rtl/cfr_window_engine.sv",
    "rtl/cfr_gain_combine.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_power_meter.sv",
    "rtl/cfr_histogram.sv",
    "rtl/cfr_branch.sv",
    "rtl/cfr_reset_tree.sv",
    "rtl/cfr_threshold.sv",
    "rtl/cfr_config.sv",
    "rtl/cfr.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8138, "target_ns": 0.8138}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cfr_tb",
    "files": ["tb/cfr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=isolated_peak",
      "+test=engine_exhaustion",
      "+test=threshold_adapt",
      "+test=mode_switch",
      "+test=packets",
      "+test=readback",
      "+test=histogram",
      "+test=histogram_preload +hist_preload=tests/cases/histogram_preload/preload.hex",
      "+test=shapes",
      "+test=reset_traffic",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": ["fakeram7_64x28", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cfr_func.sdc"]},
  "goal": {"figure": "bench_throughput_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
