{
  "top": "nbldpc",
  "files": [
    "build/nbldpc_strip/rtl/nbldpc_clock_gate.v",
    "build/nbldpc_strip/rtl/nbldpc_sync.v",
    "build/nbldpc_strip/rtl/nbldpc_forward.v",
    "build/nbldpc_strip/rtl/nbldpc_input_sort.v",
    "build/nbldpc_strip/rtl/nbldpc_input.v",
    "build/nbldpc_strip/rtl/nbldpc_lane_message.v",
    "build/nbldpc_strip/rtl/nbldpc_lane_select.v",
    "build/nbldpc_strip/rtl/nbldpc_lane.v",
    "build/nbldpc_strip/rtl/nbldpc_check_update.v",
    "build/nbldpc_strip/rtl/nbldpc_sequencer.v",
    "build/nbldpc_strip/rtl/nbldpc_router.v",
    "build/nbldpc_strip/rtl/nbldpc_decision_buffer.v",
    "build/nbldpc_strip/rtl/nbldpc_intrinsic_ram.v",
    "build/nbldpc_strip/rtl/nbldpc_check_ram.v",
    "build/nbldpc_strip/rtl/nbldpc_output.v",
    "build/nbldpc_strip/rtl/nbldpc_link_reset.v",
    "build/nbldpc_strip/rtl/nbldpc_link.v",
    "build/nbldpc_strip/rtl/nbldpc_ahb.v",
    "build/nbldpc_strip/rtl/nbldpc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nbldpc_tb",
    "files": [
      "build/nbldpc_strip/tb/nbldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=backpressure",
      "+test=cap",
      "+test=stops",
      "+test=back_to_back",
      "+test=ingress",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=registers",
      "+test=test_mode",
      "+test=link"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nbldpc_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "strip/tb/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "tb/models/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nbldpc_strip/strip.mk",
    "sdc": [
      "constraints/nbldpc_strip/func.sdc",
      "constraints/nbldpc_strip/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
