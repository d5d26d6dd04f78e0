{
  "top": "prach_partition",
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
    "rtl/prach_partition.sv"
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
    "top": "prach_partition_tb",
    "files": [
      "tb/prach_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=basic",
      "+test=full",
      "+test=silent",
      "+test=overlap",
      "+test=quadrature",
      "+test=reset +reset_after_end=3000",
      "+test=reset +reset_after_candidates=4000",
      "+test=limit_power +reset_after_end=8350",
      "+test=limit_stream +reset_after_end=9800",
      "+test=limit_covariance +reset_after_candidates=500",
      "+test=limit_eigen +reset_after_candidates=5500",
      "+test=limit_late +reset_after_candidates=9880"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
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
      "constraints/prach_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
