// Khojak-PCG solver block, top level. It ties the load and result ports, the
// reset tree, the eighteen memory wrappers, the lane array and the solver core
// together. The load port's write bus owns the memories while no window is
// solving, and the sequencer and the vector unit own them while one is.
module khojak_pcg #(
    parameter LANES = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ld_valid,
    output wire         ld_ready,
    input  wire [255:0] ld_data,
    input  wire         ld_last,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [255:0] res_data,
    output wire         res_last,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // The scan chains are stitched in layout
    assign scan_out = 16'd0;

    // Reset tree
    wire reset_first;
    wire rst_load;
    wire rst_lanes;
    wire rst_sequencer;
    wire rst_vector;
    wire rst_dot;
    wire rst_result;
    wire rst_memories;

    pcg_reset_stage u_reset_load (
        .clk       (clk),
        .reset_in  (reset_first),
        .reset_out (rst_load)
    );

    pcg_reset_stage u_reset_lanes (
        .clk       (clk),
        .reset_in  (reset_first),
        .reset_out (rst_lanes)
    );

    pcg_reset_stage u_reset_sequencer (
        .clk       (clk),
        .reset_in  (reset_first),
        .reset_out (rst_sequencer)
    );

    pcg_reset_stage u_reset_vector (
        .clk       (clk),
        .reset_in  (reset_first),
        .reset_out (rst_vector)
    );

    pcg_reset_stage u_reset_dot (
        .clk       (clk),
        .reset_in  (reset_first),
        .reset_out (rst_dot)
    );

    pcg_reset_stage u_reset_result (
        .clk       (clk),
        .reset_in  (reset_first),
        .reset_out (rst_result)
    );

    pcg_reset_stage u_reset_memories (
        .clk       (clk),
        .reset_in  (reset_first),
        .reset_out (rst_memories)
    );

    // Load port
    wire         wr_valid;
    wire [4:0]   wr_memory;
    wire [7:0]   wr_address;
    wire [255:0] wr_triad0_data;
    wire [255:0] wr_triad1_data;
    wire [255:0] wr_triad2_data;
    wire [191:0] wr_landmark_data;
    wire [255:0] wr_camera_data;
    wire [191:0] wr_vector_data;
    wire [31:0]  wr_list_data;
    wire [5:0]   cfg_cameras;
    wire [8:0]   cfg_landmarks;
    wire [10:0]  cfg_observations;
    wire [15:0]  cfg_cap;
    wire [31:0]  cfg_tol;
    wire         start_valid;
    wire         start_ok;
    wire [8:0]   start_checks;
    wire         window_done;

    pcg_load_port u_load_port (
        .clk              (clk),
        .rst              (rst_load),
        .scan_en          (scan_en),
        .rst_n            (rst_n),
        .reset_first      (reset_first),
        .ld_valid         (ld_valid),
        .ld_ready         (ld_ready),
        .ld_data          (ld_data),
        .ld_last          (ld_last),
        .wr_valid         (wr_valid),
        .wr_memory        (wr_memory),
        .wr_address       (wr_address),
        .wr_triad0_data   (wr_triad0_data),
        .wr_triad1_data   (wr_triad1_data),
        .wr_triad2_data   (wr_triad2_data),
        .wr_landmark_data (wr_landmark_data),
        .wr_camera_data   (wr_camera_data),
        .wr_vector_data   (wr_vector_data),
        .wr_list_data     (wr_list_data),
        .cfg_cameras      (cfg_cameras),
        .cfg_landmarks    (cfg_landmarks),
        .cfg_observations (cfg_observations),
        .cfg_cap          (cfg_cap),
        .cfg_tol          (cfg_tol),
        .start_valid      (start_valid),
        .start_ok         (start_ok),
        .start_checks     (start_checks),
        .window_done      (window_done)
    );

    // Write bus decode while no window is solving. One landmark-inverse beat
    // (memory 9) fills all three landmark-inverse macros at once.
    wire        solving;
    wire [17:0] load_write;

    genvar memory;

    generate
        for (memory = 0; memory < 18; memory = memory + 1) begin : g_load_write
            assign load_write[memory] = ~solving & wr_valid & (wr_memory == memory);
        end
    endgenerate

    // Core memory requests
    wire [8:0]    coupling_ce;
    wire [7:0]    coupling_address;
    wire [1:0]    coupling_slot;
    wire [1727:0] coupling_field;
    wire          camera_ce;
    wire [5:0]    camera_address;
    wire [767:0]  camera_read_data;
    wire          landmark_ce;
    wire [7:0]    landmark_address;
    wire [191:0]  landmark_read_data;
    wire          list_ce;
    wire [7:0]    list_address;
    wire [31:0]   list_read_data;
    wire          v0_ce;
    wire          v0_we;
    wire [5:0]    v0_address;
    wire [255:0]  v0_write_data;
    wire [255:0]  v0_read_data;
    wire          v1_ce;
    wire          v1_we;
    wire [5:0]    v1_address;
    wire [255:0]  v1_write_data;
    wire [255:0]  v1_read_data;

    wire [7:0] coupling_port_address = solving ? coupling_address : wr_address;
    wire [7:0] landmark_port_address = solving ? landmark_address : wr_address;
    wire [5:0] camera_port_address = solving ? camera_address : wr_address[5:0];
    wire [7:0] list_port_address = solving ? list_address : wr_address;

    // Coupling memories, macro 3k+s holds part s of triad k

    pcg_sram_coupling #(
        .PART (0)
    ) u_coupling_0 (
        .clk        (clk),
        .rst        (rst_memories),
        .scan_en    (scan_en),
        .ce         (solving ? coupling_ce[0] : load_write[0]),
        .we         (~solving),
        .address    (coupling_port_address),
        .write_data (wr_triad0_data),
        .slot       (coupling_slot),
        .field      (coupling_field[191:0])
    );

    pcg_sram_coupling #(
        .PART (1)
    ) u_coupling_1 (
        .clk        (clk),
        .rst        (rst_memories),
        .scan_en    (scan_en),
        .ce         (solving ? coupling_ce[1] : load_write[1]),
        .we         (~solving),
        .address    (coupling_port_address),
        .write_data (wr_triad0_data),
        .slot       (coupling_slot),
        .field      (coupling_field[383:192])
    );

    pcg_sram_coupling #(
        .PART (2)
    ) u_coupling_2 (
        .clk        (clk),
        .rst        (rst_memories),
        .scan_en    (scan_en),
        .ce         (solving ? coupling_ce[2] : load_write[2]),
        .we         (~solving),
        .address    (coupling_port_address),
        .write_data (wr_triad0_data),
        .slot       (coupling_slot),
        .field      (coupling_field[575:384])
    );

    pcg_sram_coupling #(
        .PART (0)
    ) u_coupling_3 (
        .clk        (clk),
        .rst        (rst_memories),
        .scan_en    (scan_en),
        .ce         (solving ? coupling_ce[3] : load_write[3]),
        .we         (~solving),
        .address    (coupling_port_address),
        .write_data (wr_triad1_data),
        .slot       (coupling_slot),
        .field      (coupling_field[767:576])
    );

    pcg_sram_coupling #(
        .PART (1)
    ) u_coupling_4 (
        .clk        (clk),
        .rst        (rst_memories),
        .scan_en    (scan_en),
        .ce         (solving ? coupling_ce[4] : load_write[4]),
        .we         (~solving),
        .address    (coupling_port_address),
        .write_data (wr_triad1_data),
        .slot       (coupling_slot),
        .field      (coupling_field[959:768])
    );

    pcg_sram_coupling #(
        .PART (2)
    ) u_coupling_5 (
        .clk        (clk),
        .rst        (rst_memories),
        .scan_en    (scan_en),
        .ce         (solving ? coupling_ce[5] : load_write[5]),
        .we         (~solving),
        .address    (coupling_port_address),
        .write_data (wr_triad1_data),
        .slot       (coupling_slot),
        .field      (coupling_field[1151:960])
    );

    pcg_sram_coupling #(
        .PART (0)
    ) u_coupling_6 (
        .clk        (clk),
        .rst        (rst_memories),
        .scan_en    (scan_en),
        .ce         (solving ? coupling_ce[6] : load_write[6]),
        .we         (~solving),
        .address    (coupling_port_address),
        .write_data (wr_triad2_data),
        .slot       (coupling_slot),
        .field      (coupling_field[1343:1152])
    );

    pcg_sram_coupling #(
        .PART (1)
    ) u_coupling_7 (
        .clk        (clk),
        .rst        (rst_memories),
        .scan_en    (scan_en),
        .ce         (solving ? coupling_ce[7] : load_write[7]),
        .we         (~solving),
        .address    (coupling_port_address),
        .write_data (wr_triad2_data),
        .slot       (coupling_slot),
        .field      (coupling_field[1535:1344])
    );

    pcg_sram_coupling #(
        .PART (2)
    ) u_coupling_8 (
        .clk        (clk),
        .rst        (rst_memories),
        .scan_en    (scan_en),
        .ce         (solving ? coupling_ce[8] : load_write[8]),
        .we         (~solving),
        .address    (coupling_port_address),
        .write_data (wr_triad2_data),
        .slot       (coupling_slot),
        .field      (coupling_field[1727:1536])
    );

    // Landmark inverses, macro s holds floats 2s and 2s+1

    pcg_sram_landmark u_landmark_inverse_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (solving ? landmark_ce : load_write[9]),
        .we         (~solving),
        .address    (landmark_port_address),
        .write_data (wr_landmark_data[63:0]),
        .read_data  (landmark_read_data[63:0])
    );

    pcg_sram_landmark u_landmark_inverse_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (solving ? landmark_ce : load_write[9]),
        .we         (~solving),
        .address    (landmark_port_address),
        .write_data (wr_landmark_data[127:64]),
        .read_data  (landmark_read_data[127:64])
    );

    pcg_sram_landmark u_landmark_inverse_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (solving ? landmark_ce : load_write[9]),
        .we         (~solving),
        .address    (landmark_port_address),
        .write_data (wr_landmark_data[191:128]),
        .read_data  (landmark_read_data[191:128])
    );

    // Camera blocks, word 2i holds B_i and word 2i+1 holds M_i^-1

    pcg_sram_camera u_camera_block_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (solving ? camera_ce : load_write[12]),
        .we         (~solving),
        .address    (camera_port_address),
        .write_data (wr_camera_data),
        .read_data  (camera_read_data[255:0])
    );

    pcg_sram_camera u_camera_block_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (solving ? camera_ce : load_write[13]),
        .we         (~solving),
        .address    (camera_port_address),
        .write_data (wr_camera_data),
        .read_data  (camera_read_data[511:256])
    );

    pcg_sram_camera u_camera_block_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (solving ? camera_ce : load_write[14]),
        .we         (~solving),
        .address    (camera_port_address),
        .write_data (wr_camera_data),
        .read_data  (camera_read_data[767:512])
    );

    // Camera vectors: V0 holds p and x, V1 holds q (or z) and r
    pcg_sram_camera u_vector_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (solving ? v0_ce : load_write[15]),
        .we         (solving ? v0_we : 1'b1),
        .address    (solving ? v0_address : wr_address[5:0]),
        .write_data (solving ? v0_write_data : {64'd0, wr_vector_data}),
        .read_data  (v0_read_data)
    );

    pcg_sram_camera u_vector_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (solving ? v1_ce : load_write[16]),
        .we         (solving ? v1_we : 1'b1),
        .address    (solving ? v1_address : wr_address[5:0]),
        .write_data (solving ? v1_write_data : {64'd0, wr_vector_data}),
        .read_data  (v1_read_data)
    );

    // Observation list
    pcg_sram_list u_observation_list (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (solving ? list_ce : load_write[17]),
        .we         (~solving),
        .address    (list_port_address),
        .write_data (wr_list_data),
        .read_data  (list_read_data)
    );

    // Lane array
    wire         job_valid;
    wire         job_ready;
    wire [1:0]   job_kind;
    wire [191:0] job_a;
    wire [191:0] job_b;
    wire [15:0]  job_tag;
    wire         row_valid;
    wire         row_kind;
    wire [15:0]  row_tag;
    wire [31:0]  row_sum0;
    wire [31:0]  row_sum1;
    wire         elem_valid;
    wire [15:0]  elem_tag;
    wire [191:0] elem_product;
    wire         lanes_idle;

    pcg_lane_array #(
        .LANES     (LANES),
        .TAG_WIDTH (16)
    ) u_lane_array (
        .clk          (clk),
        .rst          (rst_lanes),
        .scan_en      (scan_en),
        .job_valid    (job_valid),
        .job_ready    (job_ready),
        .job_kind     (job_kind),
        .job_a        (job_a),
        .job_b        (job_b),
        .job_tag      (job_tag),
        .row_valid    (row_valid),
        .row_kind     (row_kind),
        .row_tag      (row_tag),
        .row_sum0     (row_sum0),
        .row_sum1     (row_sum1),
        .elem_valid   (elem_valid),
        .elem_tag     (elem_tag),
        .elem_product (elem_product),
        .idle         (lanes_idle)
    );

    // Dot products and step sizes
    wire        solve_start;
    wire        stop_valid;
    wire [3:0]  stop_code;
    wire        go_valid;
    wire        step_valid;
    wire        step_beta;
    wire [31:0] step_value;
    wire [15:0] iterations;
    wire [31:0] delta_first;
    wire [31:0] delta_last;
    wire [31:0] longest_iteration;
    wire [5:0]  step_latency;

    pcg_dot_divide u_dot_divide (
        .clk               (clk),
        .rst               (rst_dot),
        .scan_en           (scan_en),
        .solve_start       (solve_start),
        .cfg_tol           (cfg_tol),
        .cfg_cap           (cfg_cap),
        .row_valid         (row_valid),
        .row_tag           (row_tag),
        .row_sum           (row_sum0),
        .stop_valid        (stop_valid),
        .stop_code         (stop_code),
        .go_valid          (go_valid),
        .step_valid        (step_valid),
        .step_beta         (step_beta),
        .step_value        (step_value),
        .iterations        (iterations),
        .delta_first       (delta_first),
        .delta_last        (delta_last),
        .longest_iteration (longest_iteration),
        .step_latency      (step_latency)
    );

    // Second broadcast stage; the third sits in the operand stage and in the
    // vector unit
    wire        broadcast_valid;
    wire        broadcast_beta;
    wire [31:0] broadcast_value;

    pcg_step_broadcast u_step_broadcast (
        .clk       (clk),
        .rst       (rst_dot),
        .scan_en   (scan_en),
        .in_valid  (step_valid),
        .in_beta   (step_beta),
        .in_value  (step_value),
        .out_valid (broadcast_valid),
        .out_beta  (broadcast_beta),
        .out_value (broadcast_value)
    );

    // Vector unit
    wire       pass_start;
    wire       x_clear_start;
    wire       x_update_start;
    wire       seq_v0_read;
    wire [5:0] seq_v0_address;
    wire       seq_v1_read;
    wire [5:0] seq_v1_address;
    wire       v0_busy_next;
    wire       v1_busy_next;
    wire       p_written;
    wire       r_written;
    wire       z_written;
    wire       x_busy;
    wire       vector_idle;

    pcg_vector_unit u_vector_unit (
        .clk            (clk),
        .rst            (rst_vector),
        .scan_en        (scan_en),
        .cfg_cameras    (cfg_cameras),
        .row_valid      (row_valid),
        .row_tag        (row_tag),
        .row_sum0       (row_sum0),
        .row_sum1       (row_sum1),
        .elem_valid     (elem_valid),
        .elem_tag       (elem_tag),
        .elem_product   (elem_product),
        .step_valid     (broadcast_valid),
        .step_beta      (broadcast_beta),
        .step_value     (broadcast_value),
        .pass_start     (pass_start),
        .x_clear_start  (x_clear_start),
        .x_update_start (x_update_start),
        .seq_v0_read    (seq_v0_read),
        .seq_v0_address (seq_v0_address),
        .seq_v1_read    (seq_v1_read),
        .seq_v1_address (seq_v1_address),
        .v0_read_data   (v0_read_data),
        .v1_read_data   (v1_read_data),
        .v0_ce          (v0_ce),
        .v0_we          (v0_we),
        .v0_address     (v0_address),
        .v0_write_data  (v0_write_data),
        .v1_ce          (v1_ce),
        .v1_we          (v1_we),
        .v1_address     (v1_address),
        .v1_write_data  (v1_write_data),
        .v0_busy_next   (v0_busy_next),
        .v1_busy_next   (v1_busy_next),
        .p_written      (p_written),
        .r_written      (r_written),
        .z_written      (z_written),
        .x_busy         (x_busy),
        .idle           (vector_idle)
    );

    // Sequencer
    wire         beat_valid;
    wire         beat_ready;
    wire [255:0] beat_data;
    wire         beat_last;

    pcg_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                (clk),
        .rst                (rst_sequencer),
        .scan_en            (scan_en),
        .cfg_cameras        (cfg_cameras),
        .cfg_landmarks      (cfg_landmarks),
        .start_valid        (start_valid),
        .start_ok           (start_ok),
        .start_checks       (start_checks),
        .window_done        (window_done),
        .solving            (solving),
        .solve_start        (solve_start),
        .stop_valid         (stop_valid),
        .stop_code          (stop_code),
        .go_valid           (go_valid),
        .iterations         (iterations),
        .delta_first        (delta_first),
        .delta_last         (delta_last),
        .longest_iteration  (longest_iteration),
        .pass_start         (pass_start),
        .x_clear_start      (x_clear_start),
        .x_update_start     (x_update_start),
        .p_written          (p_written),
        .r_written          (r_written),
        .z_written          (z_written),
        .x_busy             (x_busy),
        .vector_idle        (vector_idle),
        .seq_v0_read        (seq_v0_read),
        .seq_v0_address     (seq_v0_address),
        .seq_v1_read        (seq_v1_read),
        .seq_v1_address     (seq_v1_address),
        .v0_busy_next       (v0_busy_next),
        .v1_busy_next       (v1_busy_next),
        .v0_read_data       (v0_read_data[191:0]),
        .v1_read_data       (v1_read_data[191:0]),
        .coupling_ce        (coupling_ce),
        .coupling_address   (coupling_address),
        .coupling_slot      (coupling_slot),
        .coupling_field     (coupling_field),
        .camera_ce          (camera_ce),
        .camera_address     (camera_address),
        .camera_read_data   (camera_read_data),
        .landmark_ce        (landmark_ce),
        .landmark_address   (landmark_address),
        .landmark_read_data (landmark_read_data),
        .list_ce            (list_ce),
        .list_address       (list_address),
        .list_read_data     (list_read_data),
        .job_valid          (job_valid),
        .job_ready          (job_ready),
        .job_kind           (job_kind),
        .job_a              (job_a),
        .job_b              (job_b),
        .job_tag            (job_tag),
        .lanes_idle         (lanes_idle),
        .row_valid          (row_valid),
        .row_tag            (row_tag),
        .row_sum0           (row_sum0),
        .row_sum1           (row_sum1),
        .step_valid         (broadcast_valid),
        .step_value         (broadcast_value),
        .beat_valid         (beat_valid),
        .beat_ready         (beat_ready),
        .beat_data          (beat_data),
        .beat_last          (beat_last)
    );

    // Result port
    pcg_result_port u_result_port (
        .clk         (clk),
        .rst         (rst_result),
        .reset_first (reset_first),
        .scan_en     (scan_en),
        .beat_valid  (beat_valid),
        .beat_ready  (beat_ready),
        .beat_data   (beat_data),
        .beat_last   (beat_last),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .res_last    (res_last),
        .window_done (window_done)
    );

endmodule
