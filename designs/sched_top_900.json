{
  "top": "sched_top",
  "files": [
    "rtl/common/sched_pkg.sv",
    "rtl/common/sched_clock_gate.sv",
    "rtl/common/sched_reset_sync.sv",
    "rtl/common/sched_sram.sv",
    "rtl/common/sched_sync.sv",
    "rtl/slice/sched_bank_locator.sv",
    "rtl/slice/sched_bucket_table.sv",
    "rtl/slice/sched_count_array.sv",
    "rtl/slice/sched_entry_pipeline.sv",
    "rtl/slice/sched_find_first.sv",
    "rtl/slice/sched_free_alloc.sv",
    "rtl/slice/sched_input_buffer.sv",
    "rtl/slice/sched_link_table.sv",
    "rtl/slice/sched_payload_table.sv",
    "rtl/slice/sched_queue_lookup.sv",
    "rtl/slice/sched_secded_decode.sv",
    "rtl/slice/sched_secded_encode.sv",
    "rtl/slice/sched_service_summary.sv",
    "rtl/slice/sched_slice.sv",
    "rtl/top/sched_dispatcher.sv",
    "rtl/top/sched_grant_counters.sv",
    "rtl/top/sched_reg_port.sv",
    "rtl/top/sched_register_file.sv",
    "rtl/top/sched_slice_pick.sv",
    "rtl/top/sched_summary_table.sv",
    "rtl/top/sched_sweep.sv",
    "rtl/top/sched_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sched_tb",
    "files": [
      "tb/sched_tb_pkg.sv",
      "tb/sched_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.mem"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=enqueue_rate",
      "+test=grant_rate",
      "+test=latency",
      "+test=workload",
      "+test=burst +start=mgmt_first",
      "+test=resets +start=together",
      "+test=crossings +start=core_first +mgmt_period_ns=10.3",
      "+test=errors",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2 +errors",
      "+test=powerup"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sched_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_2048x39",
    "fakeram_256x64",
    "sched_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/sched_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
