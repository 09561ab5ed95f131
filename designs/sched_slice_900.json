{
  "top": "sched_slice",
  "files": [
    "build/eco/src/rtl/common/sched_pkg.sv",
    "build/eco/src/rtl/common/sched_clock_gate.sv",
    "build/eco/src/rtl/common/sched_reset_sync.sv",
    "build/eco/src/rtl/common/sched_sram.sv",
    "build/eco/src/rtl/common/sched_sync.sv",
    "build/eco/src/rtl/slice/sched_bank_locator.sv",
    "build/eco/src/rtl/slice/sched_bucket_table.sv",
    "build/eco/src/rtl/slice/sched_count_array.sv",
    "build/eco/src/rtl/slice/sched_entry_pipeline.sv",
    "build/eco/src/rtl/slice/sched_find_first.sv",
    "build/eco/src/rtl/slice/sched_free_alloc.sv",
    "build/eco/src/rtl/slice/sched_input_buffer.sv",
    "build/eco/src/rtl/slice/sched_link_table.sv",
    "build/eco/src/rtl/slice/sched_payload_table.sv",
    "build/eco/src/rtl/slice/sched_queue_lookup.sv",
    "build/eco/src/rtl/slice/sched_secded_decode.sv",
    "build/eco/src/rtl/slice/sched_secded_encode.sv",
    "build/eco/src/rtl/slice/sched_service_summary.sv",
    "build/eco/src/rtl/slice/sched_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sched_tb",
    "files": [
      "build/eco/src/rtl/top/sched_dispatcher.sv",
      "build/eco/src/rtl/top/sched_grant_counters.sv",
      "build/eco/src/rtl/top/sched_reg_port.sv",
      "build/eco/src/rtl/top/sched_register_file.sv",
      "build/eco/src/rtl/top/sched_slice_pick.sv",
      "build/eco/src/rtl/top/sched_summary_table.sv",
      "build/eco/src/rtl/top/sched_sweep.sv",
      "build/eco/src/rtl/top/sched_top.sv",
      "build/eco/src/tb/sched_tb_pkg.sv",
      "build/eco/src/tb/sched_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases/*.mem"
    ],
    "instance": "dut.u_slice0",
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
      "+test=directed +cases=build/eco/src/tests/cases",
      "+test=random +seed=1",
      "+test=random +seed=2 +errors"
    ]
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/sched_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/sched_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enqueue_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
