// Sequencer: runs the setup, the iterations and the output of one solve, as
// commands that the operand stage turns into lane jobs. Each camera step is a
// loop with one command per camera. The landmark pass is a software pipeline
// of slots, where slot s gathers landmark s, inverts the pair that ended three
// slots earlier and scatters landmark s - 7. The landmark buffer's ready bits
// hold an inverse or a scatter until its operands exist, so the lags only fix
// the issue order.
module pcg_sequencer #(
    parameter LANES = 6
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire [5:0]    cfg_cameras,
    input  wire [8:0]    cfg_landmarks,
    input  wire          start_valid,
    input  wire          start_ok,
    input  wire [8:0]    start_checks,
    input  wire          window_done,
    output wire          solving,
    output reg           solve_start,
    input  wire          stop_valid,
    input  wire [3:0]    stop_code,
    input  wire          go_valid,
    input  wire [15:0]   iterations,
    input  wire [31:0]   delta_first,
    input  wire [31:0]   delta_last,
    input  wire [31:0]   longest_iteration,
    output reg           pass_start,
    output reg           x_clear_start,
    output reg           x_update_start,
    input  wire          p_written,
    input  wire          r_written,
    input  wire          z_written,
    input  wire          x_busy,
    input  wire          vector_idle,
    output reg           seq_v0_read,
    output reg  [5:0]    seq_v0_address,
    output reg           seq_v1_read,
    output reg  [5:0]    seq_v1_address,
    input  wire          v0_busy_next,
    input  wire          v1_busy_next,
    input  wire [191:0]  v0_read_data,
    input  wire [191:0]  v1_read_data,
    output reg  [8:0]    coupling_ce,
    output reg  [7:0]    coupling_address,
    output reg  [1:0]    coupling_slot,
    input  wire [1727:0] coupling_field,
    output reg           camera_ce,
    output reg  [5:0]    camera_address,
    input  wire [767:0]  camera_read_data,
    output reg           landmark_ce,
    output reg  [7:0]    landmark_address,
    input  wire [191:0]  landmark_read_data,
    output reg           list_ce,
    output reg  [7:0]    list_address,
    input  wire [31:0]   list_read_data,
    output wire          job_valid,
    input  wire          job_ready,
    output wire [1:0]    job_kind,
    output wire [191:0]  job_a,
    output wire [191:0]  job_b,
    output wire [15:0]   job_tag,
    input  wire          lanes_idle,
    input  wire          row_valid,
    input  wire [15:0]   row_tag,
    input  wire [31:0]   row_sum0,
    input  wire [31:0]   row_sum1,
    input  wire          step_valid,
    input  wire [31:0]   step_value,
    output reg           beat_valid,
    input  wire          beat_ready,
    output reg  [255:0]  beat_data,
    output reg           beat_last
);

    localparam [3:0] CMD_GATHER = 4'd0;
    localparam [3:0] CMD_SCATTER = 4'd1;
    localparam [3:0] CMD_INVERSE = 4'd2;
    localparam [3:0] CMD_PRODUCT = 4'd3;
    localparam [3:0] CMD_PRECONDITION = 4'd4;
    localparam [3:0] CMD_DIRECTION = 4'd5;
    localparam [3:0] CMD_RESIDUAL = 4'd6;
    localparam [3:0] CMD_CURVATURE = 4'd7;
    localparam [3:0] CMD_DOT = 4'd8;

    localparam [4:0] PH_IDLE = 5'd0;
    localparam [4:0] PH_SETUP_MR = 5'd1;
    localparam [4:0] PH_SETUP_DOT = 5'd2;
    localparam [4:0] PH_WAIT_DELTA = 5'd3;
    localparam [4:0] PH_DIRECTION = 5'd4;
    localparam [4:0] PH_PRODUCT = 5'd5;
    localparam [4:0] PH_PASS = 5'd6;
    localparam [4:0] PH_DRAIN = 5'd7;
    localparam [4:0] PH_CURVATURE = 5'd8;
    localparam [4:0] PH_WAIT_ALPHA = 5'd9;
    localparam [4:0] PH_RESIDUAL = 5'd10;
    localparam [4:0] PH_PRECONDITION = 5'd11;
    localparam [4:0] PH_RESIDUAL_DOT = 5'd12;
    localparam [4:0] PH_WAIT_BETA = 5'd13;
    localparam [4:0] PH_FINISH = 5'd14;
    localparam [4:0] PH_OUTPUT = 5'd15;
    localparam [4:0] PH_STATUS = 5'd16;
    localparam [4:0] PH_DONE = 5'd17;

    localparam [1:0] PART_GATHER = 2'd0;
    localparam [1:0] PART_INVERSE = 2'd1;
    localparam [1:0] PART_SCATTER = 2'd2;

    localparam [3:0] CONFIG_ERROR = 4'd2;
    localparam [7:0] LANE_COUNT = LANES;

    // start_valid comes three cycles after the start beat transfers, and the
    // result port offers a beat one cycle after beat_valid, so the solve cycle
    // count starts at four.
    localparam [31:0] START_CYCLES = 32'd4;

    // Landmark lags in slots. The buffer holds eight landmarks, so the scatter
    // lag must stay below eight.
    localparam [8:0] INVERSE_LAG = 9'd3;
    localparam [8:0] SCATTER_LAG = 9'd7;

    reg [4:0] phase;
    reg [5:0] camera;
    reg       first_iteration;
    reg [5:0] p_count;
    reg [5:0] r_count;
    reg [5:0] z_count;
    reg       second_beat;
    reg [3:0] second_command;
    reg [7:0] second_address;
    reg [4:0] second_camera;
    reg [2:0] second_entry;
    reg [2:0] second_flags;

    assign solving = (phase != PH_IDLE);

    // Index of the last camera, registered at the start of a solve
    reg  [5:0] camera_last_index;
    reg  [5:0] camera_total;
    wire       last_camera = (camera == camera_last_index);

    always @(posedge clk) begin
        if (rst) begin
            camera_last_index <= 6'd0;
            camera_total <= 6'd0;
        end else if (start_valid) begin
            camera_last_index <= cfg_cameras - 6'd1;
            camera_total <= cfg_cameras;
        end
    end

    // Operand stage
    reg        issue;
    reg        issue_beat;
    reg        issue_last;
    reg [3:0]  issue_command;
    reg [1:0]  issue_slot;
    reg [4:0]  issue_camera;
    reg [2:0]  issue_entry;
    reg [2:0]  issue_flags;
    wire       issue_allowed;
    wire       operands_empty;
    wire [2:0] pair_entry;
    wire [2:0] single_entry;
    wire [191:0] pair_values;
    wire [95:0]  single_values;

    pcg_operand_stage u_operand_stage (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .issue              (issue),
        .issue_beat         (issue_beat),
        .issue_last         (issue_last),
        .issue_command      (issue_command),
        .issue_slot         (issue_slot),
        .issue_camera       (issue_camera),
        .issue_entry        (issue_entry),
        .issue_flags        (issue_flags),
        .issue_allowed      (issue_allowed),
        .coupling_field     (coupling_field),
        .camera_read_data   (camera_read_data),
        .landmark_read_data (landmark_read_data),
        .v0_read_data       (v0_read_data),
        .v1_read_data       (v1_read_data),
        .pair_entry         (pair_entry),
        .pair_values        (pair_values),
        .single_entry       (single_entry),
        .single_values      (single_values),
        .step_valid         (step_valid),
        .step_value         (step_value),
        .job_valid          (job_valid),
        .job_ready          (job_ready),
        .job_kind           (job_kind),
        .job_a              (job_a),
        .job_b              (job_b),
        .job_tag            (job_tag),
        .empty              (operands_empty)
    );

    // Landmark buffer
    reg  [7:0] ready_clear;
    wire [7:0] ready;

    pcg_landmark_buffer u_landmark_buffer (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .row_valid     (row_valid),
        .row_tag       (row_tag),
        .row_sum0      (row_sum0),
        .row_sum1      (row_sum1),
        .ready_clear   (ready_clear),
        .pair_entry    (pair_entry),
        .pair_values   (pair_values),
        .single_entry  (single_entry),
        .single_values (single_values),
        .ready         (ready)
    );

    // List walkers for the gather and the scatter
    reg        walker_restart;
    wire       gather_request;
    wire       scatter_request;
    wire [7:0] gather_read_address;
    wire [7:0] scatter_read_address;
    reg        list_return_gather;
    reg        list_return_scatter;
    reg        list_owner_gather;
    reg        list_owner_scatter;
    reg        gather_advance;
    reg        scatter_advance;
    wire       gather_entry_valid;
    wire [4:0] gather_camera;
    wire       gather_last;
    wire [9:0] gather_observation;
    wire       scatter_entry_valid;
    wire [4:0] scatter_camera;
    wire       scatter_last;
    wire [9:0] scatter_observation;

    wire list_grant_gather = (phase == PH_PASS) & gather_request;
    wire list_grant_scatter = (phase == PH_PASS) & ~gather_request & scatter_request;

    pcg_list_walker u_gather_walker (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .restart      (walker_restart),
        .read_request (gather_request),
        .read_grant   (list_grant_gather),
        .read_address (gather_read_address),
        .read_return  (list_return_gather),
        .read_data    (list_read_data),
        .advance      (gather_advance),
        .entry_valid  (gather_entry_valid),
        .entry_camera (gather_camera),
        .entry_last   (gather_last),
        .observation  (gather_observation)
    );

    pcg_list_walker u_scatter_walker (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .restart      (walker_restart),
        .read_request (scatter_request),
        .read_grant   (list_grant_scatter),
        .read_address (scatter_read_address),
        .read_return  (list_return_scatter),
        .read_data    (list_read_data),
        .advance      (scatter_advance),
        .entry_valid  (scatter_entry_valid),
        .entry_camera (scatter_camera),
        .entry_last   (scatter_last),
        .observation  (scatter_observation)
    );

    always @(posedge clk) begin
        if (rst) begin
            list_ce <= 1'b0;
            list_address <= 8'd0;
            list_owner_gather <= 1'b0;
            list_owner_scatter <= 1'b0;
            list_return_gather <= 1'b0;
            list_return_scatter <= 1'b0;
        end else begin
            list_ce <= list_grant_gather | list_grant_scatter;
            if (list_grant_gather)
                list_address <= gather_read_address;
            else if (list_grant_scatter)
                list_address <= scatter_read_address;
            list_owner_gather <= list_grant_gather;
            list_owner_scatter <= list_grant_scatter;
            list_return_gather <= list_owner_gather;
            list_return_scatter <= list_owner_scatter;
        end
    end

    // Landmark slots of the pass. The slot's duties are registered when the
    // slot begins, to keep the subtractions and compares off the issue path.
    reg  [8:0] slot;
    reg  [1:0] part;
    reg        gather_first;
    reg        gather_due;
    reg        pair_due;
    reg        single_due;
    reg        scatter_due;
    reg        pass_last_slot;
    reg  [8:0] inverse_first;
    reg  [8:0] inverse_second;
    reg  [2:0] scatter_entry;

    wire       slot_begin;
    wire [8:0] slot_upcoming = (phase == PH_PASS) ? (slot + 9'd1) : 9'd0;
    wire [8:0] upcoming_inverse = slot_upcoming - INVERSE_LAG;
    wire [8:0] upcoming_scatter = slot_upcoming - SCATTER_LAG;
    wire [8:0] last_landmark = cfg_landmarks - 9'd1;
    wire       upcoming_pair = (slot_upcoming > INVERSE_LAG) & upcoming_inverse[0] & (upcoming_inverse <= last_landmark);
    wire       upcoming_single = (slot_upcoming >= INVERSE_LAG) & ~upcoming_inverse[0] & (upcoming_inverse == last_landmark);

    wire clk_slot;

    pcg_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (slot_begin | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_slot)
    );

    always @(posedge clk_slot) begin
        if (rst) begin
            slot <= 9'd0;
            gather_due <= 1'b0;
            pair_due <= 1'b0;
            single_due <= 1'b0;
            scatter_due <= 1'b0;
            pass_last_slot <= 1'b0;
            inverse_first <= 9'd0;
            inverse_second <= 9'd0;
            scatter_entry <= 3'd0;
        end else begin
            slot <= slot_upcoming;
            gather_due <= (slot_upcoming < cfg_landmarks);
            pair_due <= upcoming_pair;
            single_due <= upcoming_single;
            scatter_due <= (slot_upcoming >= SCATTER_LAG) & (upcoming_scatter < cfg_landmarks);
            pass_last_slot <= (slot_upcoming == last_landmark + SCATTER_LAG);
            inverse_first <= upcoming_pair ? (upcoming_inverse - 9'd1) : upcoming_inverse;
            inverse_second <= upcoming_inverse;
            scatter_entry <= upcoming_scatter[2:0];
        end
    end

    wire [2:0] inverse_entry = inverse_first[2:0];
    wire [2:0] inverse_next_entry = {inverse_entry[2:1], 1'b1};
    wire       inverse_ready = ready[inverse_entry] & (single_due | ready[inverse_next_entry]);
    wire [2:0] gather_entry = slot[2:0];

    // Camera loop conditions
    wire p_ready = (p_count > camera);
    wire z_ready = (z_count > camera);
    wire r_all = (r_count == camera_total);

    // Issue decision
    reg       wish_v0;
    reg [5:0] issue_v0_address;
    reg       wish_v1;
    reg [5:0] issue_v1_address;
    reg       wish_coupling;
    reg       wish_camera_block;
    reg [5:0] issue_camera_address;
    reg       wish_landmark;
    reg [7:0] issue_landmark_address;
    reg [9:0] issue_observation;
    reg       wish_camera_step;
    reg       wish_inverse;
    reg       wish_scatter;
    reg       wish;
    reg       wish_gather_advance;
    reg       wish_scatter_advance;
    reg [7:0] wish_ready_clear;

    always @(*) begin
        wish = 1'b0;
        issue_beat = 1'b0;
        issue_last = 1'b1;
        issue_command = CMD_GATHER;
        issue_slot = 2'd0;
        issue_camera = camera[4:0];
        issue_entry = 3'd0;
        issue_flags = 3'd0;
        wish_v0 = 1'b0;
        issue_v0_address = {1'b0, camera[4:0]};
        wish_v1 = 1'b0;
        issue_v1_address = {1'b0, camera[4:0]};
        wish_coupling = 1'b0;
        wish_camera_block = 1'b0;
        issue_camera_address = {camera[4:0], 1'b0};
        wish_landmark = 1'b0;
        issue_landmark_address = 8'd0;
        issue_observation = 10'd0;
        wish_camera_step = 1'b0;
        wish_gather_advance = 1'b0;
        wish_scatter_advance = 1'b0;
        wish_ready_clear = 8'd0;
        wish_inverse = 1'b0;
        wish_scatter = 1'b0;

        if (second_beat) begin
            // Second beat of an inverse or a dot command
            if ((second_command == CMD_INVERSE) | ~v1_busy_next) begin
                wish = 1'b1;
                issue_beat = 1'b1;
                issue_command = second_command;
                issue_camera = second_camera;
                issue_entry = second_entry;
                issue_flags = second_flags;
                if (second_command == CMD_INVERSE) begin
                    wish_landmark = 1'b1;
                    issue_landmark_address = second_address;
                end else begin
                    wish_v1 = 1'b1;
                    issue_v1_address = second_address[5:0];
                end
            end
        end else begin
            case (phase)
                PH_SETUP_MR, PH_PRECONDITION: begin
                    if (~v1_busy_next & ((phase == PH_SETUP_MR) | r_all)) begin
                        wish = 1'b1;
                        issue_command = CMD_PRECONDITION;
                        wish_camera_block = 1'b1;
                        issue_camera_address = {camera[4:0], 1'b1};
                        wish_v1 = 1'b1;
                        issue_v1_address = {1'b1, camera[4:0]};
                        wish_camera_step = 1'b1;
                    end
                end
                PH_SETUP_DOT, PH_RESIDUAL_DOT: begin
                    if (~v1_busy_next & z_ready) begin
                        wish = 1'b1;
                        issue_last = 1'b0;
                        issue_command = CMD_DOT;
                        issue_flags = {1'b0, last_camera, 1'b0};
                        wish_v1 = 1'b1;
                        issue_v1_address = {1'b0, camera[4:0]};
                        wish_camera_step = 1'b1;
                    end
                end
                PH_DIRECTION: begin
                    if (~v0_busy_next & ~x_busy) begin
                        wish = 1'b1;
                        issue_command = CMD_DIRECTION;
                        issue_flags = {2'b00, first_iteration};
                        wish_v0 = 1'b1;
                        wish_camera_step = 1'b1;
                    end
                end
                PH_PRODUCT: begin
                    if (~v0_busy_next & p_ready) begin
                        wish = 1'b1;
                        issue_command = CMD_PRODUCT;
                        wish_camera_block = 1'b1;
                        wish_v0 = 1'b1;
                        wish_camera_step = 1'b1;
                    end
                end
                PH_CURVATURE: begin
                    if (~v0_busy_next & ~v1_busy_next) begin
                        wish = 1'b1;
                        issue_command = CMD_CURVATURE;
                        issue_flags = {1'b0, last_camera, 1'b0};
                        wish_v0 = 1'b1;
                        wish_v1 = 1'b1;
                        wish_camera_step = 1'b1;
                    end
                end
                PH_RESIDUAL: begin
                    if (~v1_busy_next) begin
                        wish = 1'b1;
                        issue_command = CMD_RESIDUAL;
                        wish_v1 = 1'b1;
                        wish_camera_step = 1'b1;
                    end
                end
                PH_PASS: begin
                    if (walker_restart) begin
                    end else if (part == PART_GATHER) begin
                        if (gather_due & gather_entry_valid & ~v0_busy_next) begin
                            wish = 1'b1;
                            issue_command = CMD_GATHER;
                            issue_slot = gather_observation[1:0];
                            issue_camera = gather_camera;
                            issue_entry = gather_entry;
                            issue_flags = {1'b0, gather_last, gather_first};
                            issue_observation = gather_observation;
                            wish_coupling = 1'b1;
                            wish_v0 = 1'b1;
                            issue_v0_address = {1'b0, gather_camera};
                            wish_gather_advance = 1'b1;
                            if (gather_first)
                                wish_ready_clear[gather_entry] = 1'b1;
                        end
                    end else if (part == PART_INVERSE) begin
                        if ((pair_due | single_due) & inverse_ready) begin
                            wish = 1'b1;
                            issue_last = 1'b0;
                            issue_command = CMD_INVERSE;
                            issue_entry = inverse_entry;
                            issue_flags = {single_due, 2'b00};
                            wish_landmark = 1'b1;
                            issue_landmark_address = inverse_first[7:0];
                            wish_inverse = 1'b1;
                            wish_ready_clear[inverse_entry] = 1'b1;
                            if (pair_due)
                                wish_ready_clear[inverse_next_entry] = 1'b1;
                        end
                    end else begin
                        if (scatter_due & scatter_entry_valid & ready[scatter_entry]) begin
                            wish = 1'b1;
                            issue_command = CMD_SCATTER;
                            issue_slot = scatter_observation[1:0];
                            issue_camera = scatter_camera;
                            issue_entry = scatter_entry;
                            issue_observation = scatter_observation;
                            wish_coupling = 1'b1;
                            wish_scatter_advance = 1'b1;
                            wish_scatter = 1'b1;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // The decision above is made from registered state alone, and the
    // operand stage's readiness, which follows the lanes' job_ready, joins it
    // only here.
    wire fire = wish & (second_beat | issue_allowed);
    wire issue_v0 = wish_v0 & fire;
    wire issue_v1 = wish_v1 & fire;
    wire issue_coupling = wish_coupling & fire;
    wire issue_camera_block = wish_camera_block & fire;
    wire issue_landmark = wish_landmark & fire;
    wire camera_step = wish_camera_step & fire;
    wire inverse_issue = wish_inverse & fire;
    wire scatter_issue = wish_scatter & fire;

    always @(*) begin
        issue = fire;
        gather_advance = wish_gather_advance & fire;
        scatter_advance = wish_scatter_advance & fire;
        // A clear is wished only with a first-beat issue, where fire equals issue_allowed.
        // Gating it with issue_allowed alone keeps the camera counters' compares off the
        // landmark buffer's ready bits.
        ready_clear = wish_ready_clear & {8{issue_allowed}};
    end

    // Memory address registers
    wire [2:0] slot_parts = (issue_slot == 2'd0) ? 3'b001 :
                            (issue_slot == 2'd1) ? 3'b011 :
                            (issue_slot == 2'd2) ? 3'b110 : 3'b100;

    reg       output_read;
    reg [5:0] output_read_address;

    always @(posedge clk) begin
        if (rst) begin
            coupling_ce <= 9'd0;
            camera_ce <= 1'b0;
            landmark_ce <= 1'b0;
            seq_v0_read <= 1'b0;
            seq_v1_read <= 1'b0;
        end else begin
            coupling_ce <= issue_coupling ? {slot_parts, slot_parts, slot_parts} : 9'd0;
            camera_ce <= issue_camera_block;
            landmark_ce <= issue_landmark;
            seq_v0_read <= issue_v0 | output_read;
            seq_v1_read <= issue_v1;
        end
    end

    wire clk_address;
    wire address_load = issue | output_read;

    pcg_clock_gate u_gate_address (
        .clk         (clk),
        .enable      (address_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_address)
    );

    always @(posedge clk_address) begin
        if (rst) begin
            coupling_address <= 8'd0;
            coupling_slot <= 2'd0;
            camera_address <= 6'd0;
            landmark_address <= 8'd0;
            seq_v0_address <= 6'd0;
            seq_v1_address <= 6'd0;
        end else begin
            if (issue_coupling) begin
                coupling_address <= issue_observation[9:2];
                coupling_slot <= issue_observation[1:0];
            end
            if (issue_camera_block)
                camera_address <= issue_camera_address;
            if (issue_landmark)
                landmark_address <= issue_landmark_address;
            if (issue_v0 | output_read)
                seq_v0_address <= output_read ? output_read_address : issue_v0_address;
            if (issue_v1)
                seq_v1_address <= issue_v1_address;
        end
    end

    // Output beats
    reg [1:0] output_wait;
    reg       output_pending;
    reg [4:0] output_camera;
    reg       status_error;
    reg [3:0] status_code;
    reg [31:0] solve_cycles;
    reg        solve_counting;

    // A zero p . q after at least one completed iteration ends the solve with
    // PRECISION_LIMIT (6) in place of ZERO_CURVATURE (4). first_iteration is set with
    // the go of iteration 0 and cleared with the go of every later one, so it tells the
    // two apart when the stop comes. Codes 3 and 5 have bit 0 set and pass unchanged, and
    // so does code 6 from the delta floor. The same form serves both stop arms, since a
    // delta stop never carries code 4.
    wire       precision_limit = stop_code[2] & ~stop_code[0] & ~first_iteration;
    wire [3:0] stop_status = {stop_code[3:2], stop_code[1] | precision_limit, stop_code[0]};

    wire output_transfer = beat_valid & beat_ready;

    always @(*) begin
        output_read = (phase == PH_OUTPUT) & ~output_pending & ~beat_valid & ~v0_busy_next;
        output_read_address = {1'b1, camera[4:0]};
    end

    wire [255:0] status_beat = status_error ?
        {8'h02, 80'd0, LANE_COUNT, 147'd0, start_checks, CONFIG_ERROR} :
        {8'h02, 80'd0, LANE_COUNT, longest_iteration, solve_cycles, delta_last, delta_first, iterations, 12'd0, status_code};

    // Phase control
    wire inverse_done = inverse_issue;
    wire gather_part_done = (part == PART_GATHER) & (~gather_due | (gather_advance & gather_last));
    wire inverse_part_done = (part == PART_INVERSE) & (~(pair_due | single_due) | inverse_done);
    wire scatter_part_done = (part == PART_SCATTER) & (~scatter_due | (scatter_advance & scatter_last));

    assign slot_begin = ((phase == PH_PRODUCT) & camera_step & last_camera) | ((phase == PH_PASS) & scatter_part_done);

    always @(posedge clk) begin
        if (rst) begin
            phase <= PH_IDLE;
            camera <= 6'd0;
            first_iteration <= 1'b0;
            p_count <= 6'd0;
            r_count <= 6'd0;
            z_count <= 6'd0;
            second_beat <= 1'b0;
            second_command <= 4'd0;
            second_address <= 8'd0;
            second_camera <= 5'd0;
            second_entry <= 3'd0;
            second_flags <= 3'd0;
            part <= PART_GATHER;
            gather_first <= 1'b1;
            solve_start <= 1'b0;
            pass_start <= 1'b0;
            x_clear_start <= 1'b0;
            x_update_start <= 1'b0;
            walker_restart <= 1'b0;
            output_wait <= 2'd0;
            output_pending <= 1'b0;
            output_camera <= 5'd0;
            beat_valid <= 1'b0;
            beat_last <= 1'b0;
            status_error <= 1'b0;
            status_code <= 4'd0;
            solve_cycles <= 32'd0;
            solve_counting <= 1'b0;
        end else begin
            solve_start <= 1'b0;
            pass_start <= 1'b0;
            x_clear_start <= 1'b0;
            x_update_start <= 1'b0;
            walker_restart <= 1'b0;

            // Vector write counts
            if (p_written)
                p_count <= p_count + 6'd1;
            if (r_written)
                r_count <= r_count + 6'd1;
            if (z_written)
                z_count <= z_count + 6'd1;

            // Two-beat commands
            if (issue & ~issue_beat & ~issue_last) begin
                second_beat <= 1'b1;
                second_command <= issue_command;
                second_camera <= issue_camera;
                second_entry <= issue_entry;
                second_flags <= issue_flags;
                if (issue_command == CMD_INVERSE)
                    second_address <= inverse_second[7:0];
                else
                    second_address <= {2'b00, 1'b1, camera[4:0]};
            end else if (issue & issue_beat) begin
                second_beat <= 1'b0;
            end

            // Camera loops
            if (camera_step)
                camera <= camera + 6'd1;

            // Solve cycle count
            if (solve_counting)
                solve_cycles <= solve_cycles + 32'd1;

            case (phase)
                PH_IDLE: begin
                    if (start_valid) begin
                        camera <= 6'd0;
                        solve_cycles <= START_CYCLES;
                        if (start_ok) begin
                            phase <= PH_SETUP_MR;
                            solve_start <= 1'b1;
                            x_clear_start <= 1'b1;
                            status_error <= 1'b0;
                            z_count <= 6'd0;
                            solve_counting <= 1'b1;
                        end else begin
                            phase <= PH_STATUS;
                            status_error <= 1'b1;
                            beat_valid <= 1'b1;
                            beat_last <= 1'b1;
                        end
                    end
                end
                PH_SETUP_MR, PH_PRECONDITION: begin
                    if (camera_step & last_camera) begin
                        phase <= (phase == PH_SETUP_MR) ? PH_SETUP_DOT : PH_RESIDUAL_DOT;
                        camera <= 6'd0;
                    end
                end
                PH_SETUP_DOT, PH_RESIDUAL_DOT: begin
                    if (camera_step & last_camera) begin
                        phase <= (phase == PH_SETUP_DOT) ? PH_WAIT_DELTA : PH_WAIT_BETA;
                        camera <= 6'd0;
                    end
                end
                PH_WAIT_DELTA, PH_WAIT_BETA: begin
                    if (stop_valid) begin
                        phase <= PH_FINISH;
                        status_code <= stop_status;
                    end else if (go_valid) begin
                        phase <= PH_DIRECTION;
                        first_iteration <= (phase == PH_WAIT_DELTA);
                        camera <= 6'd0;
                        p_count <= 6'd0;
                    end
                end
                PH_DIRECTION: begin
                    if (camera_step & last_camera) begin
                        phase <= PH_PRODUCT;
                        camera <= 6'd0;
                    end
                end
                PH_PRODUCT: begin
                    if (camera_step & last_camera) begin
                        phase <= PH_PASS;
                        camera <= 6'd0;
                        pass_start <= 1'b1;
                        walker_restart <= 1'b1;
                        part <= PART_GATHER;
                        gather_first <= 1'b1;
                    end
                end
                PH_PASS: begin
                    if (gather_advance)
                        gather_first <= gather_last;
                    if (gather_part_done)
                        part <= PART_INVERSE;
                    if (inverse_part_done)
                        part <= PART_SCATTER;
                    if (scatter_part_done) begin
                        part <= PART_GATHER;
                        gather_first <= 1'b1;
                        if (pass_last_slot)
                            phase <= PH_DRAIN;
                    end
                end
                PH_DRAIN: begin
                    if (operands_empty & lanes_idle & vector_idle & ~second_beat)
                        phase <= PH_CURVATURE;
                end
                PH_CURVATURE: begin
                    if (camera_step & last_camera) begin
                        phase <= PH_WAIT_ALPHA;
                        camera <= 6'd0;
                    end
                end
                PH_WAIT_ALPHA: begin
                    if (stop_valid) begin
                        phase <= PH_FINISH;
                        status_code <= stop_status;
                    end else if (go_valid) begin
                        phase <= PH_RESIDUAL;
                        camera <= 6'd0;
                        r_count <= 6'd0;
                        x_update_start <= 1'b1;
                    end
                end
                PH_RESIDUAL: begin
                    if (camera_step & last_camera) begin
                        phase <= PH_PRECONDITION;
                        camera <= 6'd0;
                        z_count <= 6'd0;
                    end
                end
                PH_FINISH: begin
                    if (operands_empty & lanes_idle & vector_idle & ~x_busy) begin
                        phase <= PH_OUTPUT;
                        camera <= 6'd0;
                    end
                end
                PH_OUTPUT: begin
                    if (output_read) begin
                        output_pending <= 1'b1;
                        output_wait <= 2'd0;
                        output_camera <= camera[4:0];
                    end else if (output_pending) begin
                        output_wait <= output_wait + 2'd1;
                        if (output_wait == 2'd1) begin
                            output_pending <= 1'b0;
                            beat_valid <= 1'b1;
                            beat_last <= last_camera;
                            solve_counting <= 1'b0;
                        end
                    end
                    if (output_transfer) begin
                        beat_valid <= 1'b0;
                        camera <= camera + 6'd1;
                        if (beat_last) begin
                            phase <= PH_STATUS;
                            beat_valid <= 1'b1;
                            beat_last <= 1'b1;
                        end
                    end
                end
                PH_STATUS: begin
                    if (output_transfer) begin
                        beat_valid <= 1'b0;
                        beat_last <= 1'b0;
                        phase <= PH_DONE;
                    end
                end
                PH_DONE: begin
                    if (window_done)
                        phase <= PH_IDLE;
                end
                default: begin
                    phase <= PH_IDLE;
                end
            endcase
        end
    end

    // Beat data
    wire clk_beat;
    wire beat_load = ((phase == PH_OUTPUT) & output_pending & (output_wait == 2'd1)) |
                     ((phase == PH_OUTPUT) & output_transfer & beat_last) |
                     ((phase == PH_IDLE) & start_valid);

    pcg_clock_gate u_gate_beat (
        .clk         (clk),
        .enable      (beat_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_beat)
    );

    always @(posedge clk_beat) begin
        if (rst) begin
            beat_data <= 256'd0;
        end else if (phase == PH_IDLE) begin
            beat_data <= {8'h02, 80'd0, LANE_COUNT, 147'd0, start_checks, CONFIG_ERROR};
        end else if (output_pending) begin
            beat_data <= {8'h01, 3'd0, output_camera, 48'd0, v0_read_data};
        end else begin
            beat_data <= status_beat;
        end
    end

    // Landmark pipeline order
    assert property (@(posedge clk) rst || !inverse_issue || inverse_ready);
    assert property (@(posedge clk) rst || !scatter_issue || ready[scatter_entry]);

    // A ready clear comes only with a first-beat issue
    assert property (@(posedge clk) rst || (wish_ready_clear == 8'd0) || (wish & ~second_beat));

endmodule
