{
  "top": "txsched",
  "files": [
    "rtl/txsched_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_tp_128x64.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_test_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/rate_ctrl.sv",
    "rtl/apb_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/apb_regs.sv",
    "rtl/script_load.sv",
    "rtl/script_engine.sv",
    "rtl/calendar_queue.sv",
    "rtl/completer.sv",
    "rtl/credit_tracker.sv",
    "rtl/candidate_window.sv",
    "rtl/pattern_store.sv",
    "rtl/chunk_rotator.sv",
    "rtl/output_stage.sv",
    "rtl/packer.sv",
    "rtl/txsched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx64_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx32_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txsched_tb",
    "files": [
      "tb/txsched_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/reset_core",
      "tests/cases/reset_apb",
      "tests/cases/credits",
      "tests/cases/calendar",
      "tests/cases/completer",
      "tests/cases/host_load",
      "tests/cases/rate_switch",
      "tests/cases/ordering",
      "tests/cases/offsets",
      "tests/cases/registers",
      "tests/cases/stalls",
      "tests/cases/calendar_backlog",
      "tests/cases/completer_tags",
      "tests/cases/calendar_lookahead",
      "tests/cases/calendar_restart",
      "tests/cases/calendar_drain",
      "tests/cases/window_starvation",
      "tests/cases/calendar_hold_order",
      "tests/cases/calendar_direct_order",
      "tests/cases/calendar_slot_drain",
      "tests/cases/reset_pattern_stall"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=credits",
      "+test=calendar",
      "+test=completer",
      "+test=host_load",
      "+test=rate_switch",
      "+test=ordering",
      "+test=offsets",
      "+test=registers",
      "+test=stalls"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txsched_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/r64.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
