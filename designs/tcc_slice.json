{
  "top": "tcc_slice",
  "files": [
    "rtl/common/tcc_clock_gate.sv",
    "rtl/common/tcc_counter_ram.sv",
    "rtl/slice/tcc_counter_store.sv",
    "rtl/slice/tcc_lane.sv",
    "rtl/slice/tcc_pack_crossbar.sv",
    "rtl/slice/tcc_prefix_sum.sv",
    "rtl/slice/tcc_run_tracker.sv",
    "rtl/slice/tcc_slice.sv",
    "rtl/slice/tcc_slice_bist.sv",
    "rtl/slice/tcc_slice_ctrl.sv",
    "rtl/slice/tcc_slice_input.sv",
    "rtl/slice/tcc_word_assembler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "slice_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tcc_slice_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/tcc_bench_pkg.sv",
      "tb/tcc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=random +seed=1",
      "+test=random_full +seed=2",
      "+test=backpressure",
      "+test=burst",
      "+test=zero_windows",
      "+test=flush_bist",
      "+test=bist",
      "+test=reset",
      "+test=reset_offer",
      "+test=boundaries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcc_slice/config.mk",
    "sdc": [
      "constraints/tcc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
