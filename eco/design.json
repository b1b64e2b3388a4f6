{
  "top": "natrolite_sne",
  "files": [
    "build/eco/tree/rtl/sne_clock_gate.sv",
    "build/eco/tree/rtl/sne_sram_256x64.sv",
    "build/eco/tree/rtl/sne_intake.sv",
    "build/eco/tree/rtl/sne_gather.sv",
    "build/eco/tree/rtl/sne_write_buffer.sv",
    "build/eco/tree/rtl/sne_point_banks.sv",
    "build/eco/tree/rtl/sne_partial_products.sv",
    "build/eco/tree/rtl/sne_operand_gate.sv",
    "build/eco/tree/rtl/sne_cov_lane.sv",
    "build/eco/tree/rtl/sne_matrix_former.sv",
    "build/eco/tree/rtl/sne_holding_buffer.sv",
    "build/eco/tree/rtl/sne_vector_step.sv",
    "build/eco/tree/rtl/sne_rotator_step.sv",
    "build/eco/tree/rtl/sne_fanout_copies.sv",
    "build/eco/tree/rtl/sne_rotation_engine.sv",
    "build/eco/tree/rtl/sne_selector.sv",
    "build/eco/tree/rtl/sne_output_queue.sv",
    "build/eco/tree/rtl/sne_event_counters.sv",
    "build/eco/tree/rtl/sne_axi_regs.sv",
    "build/eco/tree/rtl/natrolite_sne.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "natrolite_sne_tb",
    "files": [
      "build/eco/tree/tb/natrolite_sne_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=edges",
      "+test=ordering",
      "+test=origin +seed=1",
      "+test=stalls +seed=1",
      "+test=core_reset +seed=1",
      "+test=axi_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=registers +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/natrolite_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/natrolite_sne_func.sdc"
    ]
  },
  "goal": {
    "figure": "normal_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
