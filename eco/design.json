{
  "top": "batten_mrc",
  "files": [
    "build/eco/src/rtl/mrc_clock_gate.v",
    "build/eco/src/rtl/mrc_sync.v",
    "build/eco/src/rtl/mrc_reset_sync.v",
    "build/eco/src/rtl/mrc_sram.v",
    "build/eco/src/rtl/mrc_pass_through.v",
    "build/eco/src/rtl/mrc_register_port_front.v",
    "build/eco/src/rtl/mrc_register_port_core.v",
    "build/eco/src/rtl/mrc_register_port.v",
    "build/eco/src/rtl/mrc_registers.v",
    "build/eco/src/rtl/mrc_input.v",
    "build/eco/src/rtl/mrc_sequencer.v",
    "build/eco/src/rtl/mrc_defect_scan.v",
    "build/eco/src/rtl/mrc_weight.v",
    "build/eco/src/rtl/mrc_pass_widen.v",
    "build/eco/src/rtl/mrc_pass_guard.v",
    "build/eco/src/rtl/mrc_pass.v",
    "build/eco/src/rtl/mrc_scale.v",
    "build/eco/src/rtl/mrc_combiner_serializer.v",
    "build/eco/src/rtl/mrc_combiner_delay.v",
    "build/eco/src/rtl/mrc_combiner_divide_step.v",
    "build/eco/src/rtl/mrc_combiner.v",
    "build/eco/src/rtl/mrc_whiten.v",
    "build/eco/src/rtl/mrc_viterbi.v",
    "build/eco/src/rtl/mrc_output.v",
    "build/eco/src/rtl/mrc_quality.v",
    "build/eco/src/rtl/batten_mrc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "batten_mrc_tb",
    "files": [
      "build/eco/src/tb/batten_mrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tworead",
      "+test=idle",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=boundary",
      "+test=sectors",
      "+test=erased",
      "+test=stream_errors",
      "+test=quality"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/batten_mrc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
