{
  "top": "mvm_top",
  "files": [
    "rtl/mvm_pkg.sv",
    "rtl/mvm_clock_gate.sv",
    "rtl/mvm_sram_256x128.sv",
    "rtl/mvm_sram_256x64.sv",
    "rtl/mvm_regfile_64x64.sv",
    "rtl/mvm_request_intake.sv",
    "rtl/mvm_walk_engine.sv",
    "rtl/mvm_completion.sv",
    "rtl/mvm_result_return.sv",
    "rtl/mvm_insert_apply.sv",
    "rtl/mvm_partition.sv",
    "rtl/mvm_reset_sync.sv",
    "rtl/mvm_lane_stage.sv",
    "rtl/mvm_result_fifo.sv",
    "rtl/mvm_insert_east.sv",
    "rtl/mvm_fab_pass.sv",
    "rtl/mvm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvm_top_tb",
    "files": [
      "tb/mvm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_seq",
      "+test=concurrent",
      "+test=stalls",
      "+test=config",
      "+test=chains",
      "+test=spacing",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=passthrough",
      "+test=ordering",
      "+test=scan_session"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mvm_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "mvm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mvm_top/config.mk",
    "sdc": [
      "constraints/mvm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
