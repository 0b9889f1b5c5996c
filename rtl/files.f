rtl/fp32_add.v
rtl/fp32_div.v
rtl/fp32_mul.v
rtl/pcg_clock_gate.v
rtl/pcg_delay_line.v
rtl/pcg_dot_divide.v
rtl/pcg_landmark_buffer.v
rtl/pcg_lane_array.v
rtl/pcg_lane_assembler.v
rtl/pcg_lane_packer.v
rtl/pcg_list_walker.v
rtl/pcg_load_port.v
rtl/pcg_operand_stage.v
rtl/pcg_reduction_tree.v
rtl/pcg_reset_stage.v
rtl/pcg_result_port.v
rtl/pcg_sequencer.v
rtl/pcg_sram_camera.v
rtl/pcg_sram_coupling.v
rtl/pcg_sram_landmark.v
rtl/pcg_sram_list.v
rtl/pcg_step_broadcast.v
rtl/pcg_vector_unit.v
rtl/khojak_pcg.v
