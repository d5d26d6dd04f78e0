{
  "top": "dunefield_prach",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/profile_memory.sv",
    "rtl/covariance_memory.sv",
    "rtl/complex_multiplier.sv",
    "rtl/product_rounding.sv",
    "rtl/shared_multiplier.sv",
    "rtl/root_table.sv",
    "rtl/residue_log_table.sv",
    "rtl/twiddle_table.sv",
    "rtl/sample_loader.sv",
    "rtl/ifft_engine.sv",
    "rtl/power_streamer.sv",
    "rtl/covariance_lane.sv",
    "rtl/covariance_engine.sv",
    "rtl/eigen_engine.sv",
    "rtl/partition_control.sv",
    "rtl/prach_partition.sv",
    "rtl/spine_register.sv",
    "rtl/spine_divider.sv",
    "rtl/reset_pipeline.sv",
    "rtl/ingress_router.sv",
    "rtl/pass_through.sv",
    "rtl/power_combiner.sv",
    "rtl/candidate_picker.sv",
    "rtl/eigen_combiner.sv",
    "rtl/detector.sv",
    "rtl/report_queue.sv",
    "rtl/dunefield_prach.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dunefield_prach_tb",
    "files": [
      "tb/dunefield_prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +word_cycles=2.35",
      "+test=roots",
      "+test=multi",
      "+test=configs +stall=1",
      "+test=short +report_hold=1",
      "+test=early_words",
      "+test=edge",
      "+test=malformed +stall=1",
      "+test=reset_mid",
      "+test=reset_min +report_hold=2",
      "+test=unconfigured",
      "+test=floor +reset_word=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    {
      "name": "prach_partition",
      "model": "rtl/prach_partition.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "sim/fakeram7_256x32.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sim/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dunefield_prach_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
