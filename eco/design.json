{
  "top": "khojak_pcg",
  "files": [
    "build/eco/tree/rtl/fp32_add.v",
    "build/eco/tree/rtl/fp32_div.v",
    "build/eco/tree/rtl/fp32_mul.v",
    "build/eco/tree/rtl/pcg_clock_gate.v",
    "build/eco/tree/rtl/pcg_delay_line.v",
    "build/eco/tree/rtl/pcg_dot_divide.v",
    "build/eco/tree/rtl/pcg_landmark_buffer.v",
    "build/eco/tree/rtl/pcg_lane_array.v",
    "build/eco/tree/rtl/pcg_lane_assembler.v",
    "build/eco/tree/rtl/pcg_lane_packer.v",
    "build/eco/tree/rtl/pcg_list_walker.v",
    "build/eco/tree/rtl/pcg_load_port.v",
    "build/eco/tree/rtl/pcg_operand_stage.v",
    "build/eco/tree/rtl/pcg_reduction_tree.v",
    "build/eco/tree/rtl/pcg_reset_stage.v",
    "build/eco/tree/rtl/pcg_result_port.v",
    "build/eco/tree/rtl/pcg_sequencer.v",
    "build/eco/tree/rtl/pcg_sram_camera.v",
    "build/eco/tree/rtl/pcg_sram_coupling.v",
    "build/eco/tree/rtl/pcg_sram_landmark.v",
    "build/eco/tree/rtl/pcg_sram_list.v",
    "build/eco/tree/rtl/pcg_step_broadcast.v",
    "build/eco/tree/rtl/pcg_vector_unit.v",
    "build/eco/tree/rtl/khojak_pcg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "khojak_pcg_tb",
    "files": [
      "build/eco/tree/tb/khojak_pcg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/tree/tests/cases",
      "+test=two_windows +cases=build/eco/tree/tests/cases",
      "+test=pipeline_edges +cases=build/eco/tree/tests/cases",
      "+test=alternating +cases=build/eco/tree/tests/cases",
      "+test=stop_rules +cases=build/eco/tree/tests/cases",
      "+test=bad_packets +cases=build/eco/tree/tests/cases",
      "+test=backpressure +seed=1 +cases=build/eco/tree/tests/cases",
      "+test=reset_load +cases=build/eco/tree/tests/cases",
      "+test=reset_solve +cases=build/eco/tree/tests/cases",
      "+test=reset_output +cases=build/eco/tree/tests/cases",
      "+test=random_traffic +seed=2 +cases=build/eco/tree/tests/cases",
      "+test=window_checks +cases=build/eco/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/pcg_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_1175.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "More FLOPS or More Precision? Accuracy Parameterizable Linear Equation Solvers for Model Predictive Control, section 2.5"
    ]
  }
}
