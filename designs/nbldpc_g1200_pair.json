{
  "top": "nbldpc_pair",
  "files": [
    "rtl/nbldpc_clock_gate.v",
    "rtl/nbldpc_sync.v",
    "rtl/nbldpc_forward.v",
    "rtl/nbldpc_input_sort.v",
    "rtl/nbldpc_input.v",
    "rtl/nbldpc_lane_message.v",
    "rtl/nbldpc_lane_select.v",
    "rtl/nbldpc_lane.v",
    "rtl/nbldpc_check_update.v",
    "rtl/nbldpc_sequencer.v",
    "rtl/nbldpc_router.v",
    "rtl/nbldpc_decision_buffer.v",
    "rtl/nbldpc_intrinsic_ram.v",
    "rtl/nbldpc_check_ram.v",
    "rtl/nbldpc_output.v",
    "rtl/nbldpc_link_reset.v",
    "rtl/nbldpc_link.v",
    "rtl/nbldpc_ahb.v",
    "rtl/nbldpc.v",
    "rtl/nbldpc_pair.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "top": "nbldpc_pair_tb",
    "files": [
      "tb/nbldpc_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=abutment"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nbldpc_model.py",
  "macros": [
    {
      "name": "nbldpc"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "tb/models/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pair/pair.mk",
    "sdc": [
      "constraints/nbldpc_g1200/pair_func.sdc",
      "constraints/nbldpc_g1200/pair_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
