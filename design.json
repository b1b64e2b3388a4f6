{
  "top": "natrolite_sne",
  "files": [
    "rtl/sne_clock_gate.sv",
    "rtl/sne_sram_256x64.sv",
    "rtl/sne_intake.sv",
    "rtl/sne_gather.sv",
    "rtl/sne_write_buffer.sv",
    "rtl/sne_point_banks.sv",
    "rtl/sne_partial_products.sv",
    "rtl/sne_operand_gate.sv",
    "rtl/sne_cov_lane.sv",
    "rtl/sne_matrix_former.sv",
    "rtl/sne_holding_buffer.sv",
    "rtl/sne_vector_step.sv",
    "rtl/sne_rotator_step.sv",
    "rtl/sne_fanout_copies.sv",
    "rtl/sne_rotation_engine.sv",
    "rtl/sne_selector.sv",
    "rtl/sne_output_queue.sv",
    "rtl/sne_event_counters.sv",
    "rtl/sne_axi_regs.sv",
    "rtl/natrolite_sne.sv"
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
      "tb/natrolite_sne_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
  "model": "model/natrolite_model.py",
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
