{
  "top": "batten_mrc_r5",
  "files": [
    "rtl/mrc_clock_gate.v",
    "rtl/mrc_sync.v",
    "rtl/mrc_reset_sync.v",
    "rtl/mrc_sram.v",
    "rtl/mrc_pass_through.v",
    "rtl/mrc_register_port_front.v",
    "rtl/mrc_register_port_core.v",
    "rtl/mrc_register_port.v",
    "rtl/mrc_registers.v",
    "rtl/mrc_input.v",
    "rtl/mrc_sequencer.v",
    "rtl/mrc_defect_scan.v",
    "rtl/mrc_weight.v",
    "rtl/mrc_pass_widen.v",
    "rtl/mrc_pass_guard.v",
    "rtl/mrc_pass.v",
    "rtl/mrc_scale.v",
    "rtl/mrc_combiner_serializer.v",
    "rtl/mrc_combiner_delay.v",
    "rtl/mrc_combiner_divide_step.v",
    "rtl/mrc_combiner.v",
    "rtl/mrc_whiten.v",
    "rtl/mrc_viterbi.v",
    "rtl/mrc_output.v",
    "rtl/mrc_quality.v",
    "rtl/batten_mrc.v",
    "rtl/batten_mrc_r5.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/batten_mrc_tb.sv"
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
    ],
    "defines": {
      "MRC_READS": "5",
      "MRC_DUT": "batten_mrc_r5",
      "MRC_CASE_SET": "r5",
      "MRC_ADAPT_DISTANCE": "24"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/batten_mrc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/r5/config.mk",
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
