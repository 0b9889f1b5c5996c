{
  "top": "khojak_pcg",
  "files": [
    "rtl/fp32_add.v",
    "rtl/fp32_div.v",
    "rtl/fp32_mul.v",
    "rtl/pcg_clock_gate.v",
    "rtl/pcg_delay_line.v",
    "rtl/pcg_dot_divide.v",
    "rtl/pcg_landmark_buffer.v",
    "rtl/pcg_lane_array.v",
    "rtl/pcg_lane_assembler.v",
    "rtl/pcg_lane_packer.v",
    "rtl/pcg_list_walker.v",
    "rtl/pcg_load_port.v",
    "rtl/pcg_operand_stage.v",
    "rtl/pcg_reduction_tree.v",
    "rtl/pcg_reset_stage.v",
    "rtl/pcg_result_port.v",
    "rtl/pcg_sequencer.v",
    "rtl/pcg_sram_camera.v",
    "rtl/pcg_sram_coupling.v",
    "rtl/pcg_sram_landmark.v",
    "rtl/pcg_sram_list.v",
    "rtl/pcg_step_broadcast.v",
    "rtl/pcg_vector_unit.v",
    "rtl/khojak_pcg.v"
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
      "tb/khojak_pcg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_windows",
      "+test=pipeline_edges",
      "+test=alternating",
      "+test=stop_rules",
      "+test=bad_packets",
      "+test=backpressure +seed=1",
      "+test=reset_load",
      "+test=reset_solve",
      "+test=reset_output",
      "+test=random_traffic +seed=2",
      "+test=window_checks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcg_model.py",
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
