{
  "top": "nbldpc_pair",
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
    "build/nbldpc_strip/rtl/nbldpc.v",
    "rtl/nbldpc_pair.v"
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
    "top": "nbldpc_pair_tb",
    "files": [
      "build/nbldpc_strip/tb/nbldpc_pair_tb.sv"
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
    "config": "flow/pair/pair.mk",
    "sdc": [
      "constraints/nbldpc_pair_func.sdc",
      "constraints/nbldpc_pair_shift.sdc"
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
