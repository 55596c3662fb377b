{
  "top": "tcc_top",
  "files": [
    "rtl/common/tcc_clock_gate.sv",
    "rtl/common/tcc_counter_ram.sv",
    "rtl/common/tcc_fifo_ram.sv",
    "rtl/common/tcc_iso_clamp.sv",
    "rtl/common/tcc_reset_sync.sv",
    "rtl/common/tcc_sync.sv",
    "rtl/slice/tcc_counter_store.sv",
    "rtl/slice/tcc_lane.sv",
    "rtl/slice/tcc_pack_crossbar.sv",
    "rtl/slice/tcc_prefix_sum.sv",
    "rtl/slice/tcc_run_tracker.sv",
    "rtl/slice/tcc_slice.sv",
    "rtl/slice/tcc_slice_bist.sv",
    "rtl/slice/tcc_slice_ctrl.sv",
    "rtl/slice/tcc_slice_input.sv",
    "rtl/slice/tcc_word_assembler.sv",
    "rtl/top/tcc_cnt_distributor.sv",
    "rtl/top/tcc_isolation.sv",
    "rtl/top/tcc_local_copy.sv",
    "rtl/top/tcc_merge.sv",
    "rtl/top/tcc_record_fifo.sv",
    "rtl/top/tcc_reg_port.sv",
    "rtl/top/tcc_regfile.sv",
    "rtl/top/tcc_top.sv",
    "rtl/top/tcc_top_bist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcc_top_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/tcc_bench_pkg.sv",
      "tb/tcc_reg_host.sv",
      "tb/tcc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=exact16",
      "+test=backpressure,one_slice +seed=3",
      "+test=backpressure,restart_early +seed=11",
      "+test=long_stall",
      "+test=zero_windows",
      "+test=heavy_slice +seed=2",
      "+test=resets,reg_resets,short_resets +seed=5",
      "+test=reset_again +seed=6",
      "+test=power +seed=7",
      "+test=power_up,registers +reg_phase_ns=1.52",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "tcc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcc_top/config.mk",
    "sdc": [
      "constraints/tcc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
