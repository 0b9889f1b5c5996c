// Operand stage: follows each issued command through the memory reads,
// captures the read data, holds one command's operands in the data register
// and hands its jobs to the lane array one at a time from the job register.
// Only one command is between issue and the data register at a time, so the
// macro outputs and field registers act as the buffer in front of it.
module pcg_operand_stage (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          issue,
    input  wire          issue_beat,
    input  wire          issue_last,
    input  wire [3:0]    issue_command,
    input  wire [1:0]    issue_slot,
    input  wire [4:0]    issue_camera,
    input  wire [2:0]    issue_entry,
    input  wire [2:0]    issue_flags,
    output wire          issue_allowed,
    input  wire [1727:0] coupling_field,
    input  wire [767:0]  camera_read_data,
    input  wire [191:0]  landmark_read_data,
    input  wire [191:0]  v0_read_data,
    input  wire [191:0]  v1_read_data,
    output wire [2:0]    pair_entry,
    input  wire [191:0]  pair_values,
    output wire [2:0]    single_entry,
    input  wire [95:0]   single_values,
    input  wire          step_valid,
    input  wire [31:0]   step_value,
    output reg           job_valid,
    input  wire          job_ready,
    output reg  [1:0]    job_kind,
    output reg  [191:0]  job_a,
    output reg  [191:0]  job_b,
    output reg  [15:0]   job_tag,
    output wire          empty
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

    localparam [1:0] KIND_ROW6 = 2'd0;
    localparam [1:0] KIND_ROW3 = 2'd1;
    localparam [1:0] KIND_ELEM = 2'd2;

    localparam [2:0] OP_GATHER = 3'd0;
    localparam [2:0] OP_INVERSE = 3'd1;
    localparam [2:0] OP_SCATTER = 3'd2;
    localparam [2:0] OP_CAMROW = 3'd3;
    localparam [2:0] OP_DOT = 3'd4;
    localparam [2:0] OP_ELEM = 3'd5;

    localparam [31:0] NEGATIVE_ZERO = 32'h8000_0000;

    // Fetch pipeline: f1 macro access, f2 read data, f3 field registers
    localparam DESCRIPTOR = 19;

    wire [DESCRIPTOR-1:0] issue_descriptor = {issue_beat, issue_last, issue_command, issue_slot, issue_camera, issue_entry, issue_flags};

    reg                  fetch_valid [1:3];
    reg [DESCRIPTOR-1:0] fetch_descriptor_1;
    reg [DESCRIPTOR-1:0] fetch_descriptor_2;
    reg [DESCRIPTOR-1:0] fetch_descriptor_3;

    wire       f2_beat = fetch_descriptor_2[18];
    wire       f2_last = fetch_descriptor_2[17];
    wire [3:0] f2_command = fetch_descriptor_2[16:13];
    wire       f3_last = fetch_descriptor_3[17];
    wire [1:0] f3_slot = fetch_descriptor_3[12:11];

    // A command without coupling data is complete in f2, from the macro
    // outputs, and loads the data register there when it is free. Otherwise
    // it waits in f3 on the captured copies.
    reg  data_valid;
    wire data_free;
    wire f2_early = fetch_valid[2] & f2_last & (f2_command != CMD_GATHER) & (f2_command != CMD_SCATTER);
    wire data_load_early = f2_early & data_free;
    wire data_load_late = fetch_valid[3] & f3_last & data_free;
    wire data_load = data_load_early | data_load_late;
    wire f3_hold = fetch_valid[3] & f3_last & ~data_free;

    assign issue_allowed = ~fetch_valid[1] & (~fetch_valid[2] | data_load_early) & ~f3_hold;

    always @(posedge clk) begin
        if (rst) begin
            fetch_valid[1] <= 1'b0;
            fetch_valid[2] <= 1'b0;
            fetch_valid[3] <= 1'b0;
        end else begin
            fetch_valid[1] <= issue;
            fetch_valid[2] <= fetch_valid[1];
            if (~f3_hold)
                fetch_valid[3] <= fetch_valid[2] & ~data_load_early;
        end
    end

    wire clk_fetch_1;
    wire clk_fetch_2;
    wire clk_fetch_3;

    pcg_clock_gate u_gate_fetch_1 (
        .clk         (clk),
        .enable      (issue | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_fetch_1)
    );

    pcg_clock_gate u_gate_fetch_2 (
        .clk         (clk),
        .enable      (fetch_valid[1] | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_fetch_2)
    );

    pcg_clock_gate u_gate_fetch_3 (
        .clk         (clk),
        .enable      ((fetch_valid[2] & ~f3_hold) | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_fetch_3)
    );

    always @(posedge clk_fetch_1) begin
        if (rst)
            fetch_descriptor_1 <= {DESCRIPTOR{1'b0}};
        else
            fetch_descriptor_1 <= issue_descriptor;
    end

    always @(posedge clk_fetch_2) begin
        if (rst)
            fetch_descriptor_2 <= {DESCRIPTOR{1'b0}};
        else
            fetch_descriptor_2 <= fetch_descriptor_1;
    end

    always @(posedge clk_fetch_3) begin
        if (rst)
            fetch_descriptor_3 <= {DESCRIPTOR{1'b0}};
        else
            fetch_descriptor_3 <= fetch_descriptor_2;
    end

    // Vector read captures
    wire capture_v0 = fetch_valid[2] & ((f2_command == CMD_GATHER) | (f2_command == CMD_PRODUCT) |
                                        (f2_command == CMD_DIRECTION) | (f2_command == CMD_CURVATURE));
    wire capture_v1 = fetch_valid[2] & ((f2_command == CMD_PRECONDITION) | (f2_command == CMD_RESIDUAL) |
                                        (f2_command == CMD_CURVATURE) | ((f2_command == CMD_DOT) & f2_beat));
    wire capture_hold = fetch_valid[2] & ~f2_beat & ((f2_command == CMD_INVERSE) | (f2_command == CMD_DOT));

    reg [191:0] vector0;
    reg [191:0] vector1;
    reg [191:0] first_beat;

    wire clk_vector0;
    wire clk_vector1;
    wire clk_first_beat;

    pcg_clock_gate u_gate_vector0 (
        .clk         (clk),
        .enable      (capture_v0 | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_vector0)
    );

    pcg_clock_gate u_gate_vector1 (
        .clk         (clk),
        .enable      (capture_v1 | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_vector1)
    );

    pcg_clock_gate u_gate_first_beat (
        .clk         (clk),
        .enable      (capture_hold | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_first_beat)
    );

    always @(posedge clk_vector0) begin
        if (rst)
            vector0 <= 192'd0;
        else
            vector0 <= v0_read_data;
    end

    always @(posedge clk_vector1) begin
        if (rst)
            vector1 <= 192'd0;
        else
            vector1 <= v1_read_data;
    end

    always @(posedge clk_first_beat) begin
        if (rst)
            first_beat <= 192'd0;
        else if (f2_command == CMD_INVERSE)
            first_beat <= landmark_read_data;
        else
            first_beat <= v1_read_data;
    end

    // Triad merge: column k of observation slot h from the field registers
    // of macros 3k, 3k+1 and 3k+2
    reg [191:0] column [0:2];

    integer triad;

    always @(*) begin
        for (triad = 0; triad < 3; triad = triad + 1) begin
            case (f3_slot)
                2'd0: column[triad] = coupling_field[(3 * triad) * 192 +: 192];
                2'd1: column[triad] = {coupling_field[(3 * triad + 1) * 192 +: 128], coupling_field[(3 * triad) * 192 +: 64]};
                2'd2: column[triad] = {coupling_field[(3 * triad + 2) * 192 +: 64], coupling_field[(3 * triad + 1) * 192 +: 128]};
                default: column[triad] = coupling_field[(3 * triad + 2) * 192 +: 192];
            endcase
        end
    end

    // Descriptor and vector data of the command that loads
    wire [DESCRIPTOR-1:0] load_descriptor = f2_early ? fetch_descriptor_2 : fetch_descriptor_3;
    wire [3:0]   load_command = load_descriptor[16:13];
    wire [4:0]   load_camera = load_descriptor[10:6];
    wire [2:0]   load_entry = load_descriptor[5:3];
    wire [2:0]   load_flags = load_descriptor[2:0];
    wire         load_single = load_flags[2];
    wire [191:0] load_vector0 = f2_early ? v0_read_data : vector0;
    wire [191:0] load_vector1 = f2_early ? v1_read_data : vector1;

    // Landmark buffer reads
    assign pair_entry = load_entry;
    assign single_entry = load_entry;

    // Data register inputs
    reg [671:0] data_a_next;
    reg [191:0] data_v_next;
    reg [2:0]   data_jobs_next;

    always @(*) begin
        data_a_next = 672'd0;
        data_v_next = 192'd0;
        data_jobs_next = 3'd1;
        case (load_command)
            CMD_GATHER: begin
                data_a_next[575:0] = {column[2], column[1], column[0]};
                data_v_next = load_vector0;
                data_jobs_next = 3'd3;
            end
            CMD_SCATTER: begin
                data_a_next[575:0] = {column[2], column[1], column[0]};
                data_v_next[95:0] = single_values;
                data_jobs_next = 3'd3;
            end
            CMD_INVERSE: begin
                data_a_next[191:0] = first_beat;
                data_a_next[383:192] = load_single ? 192'd0 : landmark_read_data;
                data_a_next[479:384] = pair_values[95:0];
                data_a_next[575:480] = load_single ? 96'd0 : pair_values[191:96];
                data_jobs_next = load_single ? 3'd2 : 3'd3;
            end
            CMD_PRODUCT: begin
                data_a_next = camera_read_data[671:0];
                data_v_next = load_vector0;
                data_jobs_next = 3'd6;
            end
            CMD_PRECONDITION: begin
                data_a_next = camera_read_data[671:0];
                data_v_next = load_vector1;
                data_jobs_next = 3'd6;
            end
            CMD_DIRECTION: begin
                data_v_next = load_vector0;
            end
            CMD_RESIDUAL: begin
                data_v_next = load_vector1;
            end
            CMD_CURVATURE: begin
                data_a_next[191:0] = load_vector0;
                data_v_next = load_vector1;
            end
            default: begin
                data_a_next[191:0] = first_beat;
                data_v_next = load_vector1;
            end
        endcase
    end

    // Data register
    reg [671:0] data_a;
    reg [191:0] data_v;
    reg [3:0]   data_command;
    reg [4:0]   data_camera;
    reg [2:0]   data_entry;
    reg [2:0]   data_flags;
    reg [2:0]   data_jobs;
    reg [2:0]   data_job;

    // Element jobs reach the lanes at least three cycles apart, because the
    // vector unit spends three cycles of its two adders on each result.
    reg  [1:0] elem_gap;
    wire       data_elem = (data_command == CMD_DIRECTION) | (data_command == CMD_RESIDUAL);
    wire       elem_transfer = job_valid & job_ready & (job_kind == KIND_ELEM);
    wire       job_load = data_valid & (~job_valid | job_ready) & (~data_elem | (~elem_transfer & (elem_gap != 2'd0)));
    wire       data_last_job = (data_job == data_jobs - 3'd1);

    assign data_free = ~data_valid | (job_load & data_last_job);

    always @(posedge clk) begin
        if (rst) begin
            data_valid <= 1'b0;
            data_job <= 3'd0;
        end else if (data_load) begin
            data_valid <= 1'b1;
            data_job <= 3'd0;
        end else if (job_load) begin
            data_valid <= ~data_last_job;
            data_job <= data_job + 3'd1;
        end
    end

    wire clk_data;

    pcg_clock_gate u_gate_data (
        .clk         (clk),
        .enable      (data_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_data)
    );

    always @(posedge clk_data) begin
        if (rst) begin
            data_a <= 672'd0;
            data_v <= 192'd0;
            data_command <= 4'd0;
            data_camera <= 5'd0;
            data_entry <= 3'd0;
            data_flags <= 3'd0;
            data_jobs <= 3'd1;
        end else begin
            data_a <= data_a_next;
            data_v <= data_v_next;
            data_command <= load_command;
            data_camera <= load_camera;
            data_entry <= load_entry;
            data_flags <= load_flags;
            data_jobs <= data_jobs_next;
        end
    end

    // Step register, third broadcast stage
    reg [31:0] step;
    wire       clk_step;

    pcg_clock_gate u_gate_step (
        .clk         (clk),
        .enable      (step_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_step)
    );

    always @(posedge clk_step) begin
        if (rst)
            step <= 32'd0;
        else
            step <= step_value;
    end

    // Operand views of the data register
    wire [31:0] a_float [0:20];

    genvar index;

    generate
        for (index = 0; index < 21; index = index + 1) begin : g_float
            assign a_float[index] = data_a[32 * index +: 32];
        end
    endgenerate

    // Upper-triangle rows of a 6x6 block, (r, c) read as (c, r) when r > c
    wire [191:0] block_row_0 = {a_float[5], a_float[4], a_float[3], a_float[2], a_float[1], a_float[0]};
    wire [191:0] block_row_1 = {a_float[10], a_float[9], a_float[8], a_float[7], a_float[6], a_float[1]};
    wire [191:0] block_row_2 = {a_float[14], a_float[13], a_float[12], a_float[11], a_float[7], a_float[2]};
    wire [191:0] block_row_3 = {a_float[17], a_float[16], a_float[15], a_float[12], a_float[8], a_float[3]};
    wire [191:0] block_row_4 = {a_float[19], a_float[18], a_float[16], a_float[13], a_float[9], a_float[4]};
    wire [191:0] block_row_5 = {a_float[20], a_float[19], a_float[17], a_float[14], a_float[10], a_float[5]};

    // Rows of the two landmark inverses, stored as c00 c01 c02 c11 c12 c22
    wire [95:0] landmark_row_0 = {a_float[2], a_float[1], a_float[0]};
    wire [95:0] landmark_row_1 = {a_float[4], a_float[3], a_float[1]};
    wire [95:0] landmark_row_2 = {a_float[5], a_float[4], a_float[2]};
    wire [95:0] next_landmark_row_0 = {a_float[8], a_float[7], a_float[6]};
    wire [95:0] next_landmark_row_1 = {a_float[10], a_float[9], a_float[7]};
    wire [95:0] next_landmark_row_2 = {a_float[11], a_float[10], a_float[8]};

    // Rows 2m and 2m+1 of E_o from its three columns
    wire [191:0] coupling_rows_0 = {a_float[13], a_float[7], a_float[1], a_float[12], a_float[6], a_float[0]};
    wire [191:0] coupling_rows_1 = {a_float[15], a_float[9], a_float[3], a_float[14], a_float[8], a_float[2]};
    wire [191:0] coupling_rows_2 = {a_float[17], a_float[11], a_float[5], a_float[16], a_float[10], a_float[4]};

    // Job formation
    wire        data_first = data_flags[0];
    wire        data_last = data_flags[1];
    wire        data_single = data_flags[2];
    wire        first_iteration = data_flags[0];
    wire        last_camera = data_flags[1];
    wire [95:0] landmark_t = data_a[479:384];
    wire [95:0] landmark_t_next = data_a[575:480];
    wire [95:0] scatter_u = data_v[95:0];

    reg [1:0]   job_kind_next;
    reg [191:0] job_a_next;
    reg [191:0] job_b_next;
    reg [15:0]  job_tag_next;

    always @(*) begin
        job_kind_next = KIND_ROW6;
        job_a_next = 192'd0;
        job_b_next = data_v;
        job_tag_next = 16'd0;
        case (data_command)
            CMD_GATHER: begin
                job_a_next = (data_job == 3'd0) ? data_a[191:0] :
                             (data_job == 3'd1) ? data_a[383:192] : data_a[575:384];
                job_tag_next = {OP_GATHER, 6'd0, data_last, data_first, data_entry, data_job[1:0]};
            end
            CMD_SCATTER: begin
                job_kind_next = KIND_ROW3;
                job_a_next = (data_job == 3'd0) ? coupling_rows_0 :
                             (data_job == 3'd1) ? coupling_rows_1 : coupling_rows_2;
                job_b_next = {scatter_u, scatter_u};
                job_tag_next = {OP_SCATTER, 6'd0, data_camera, data_job[1:0]};
            end
            CMD_INVERSE: begin
                job_kind_next = KIND_ROW3;
                job_tag_next = {OP_INVERSE, 7'd0, data_single, data_entry, data_job[1:0]};
                if (data_job == 3'd0) begin
                    job_a_next = {landmark_row_1, landmark_row_0};
                    job_b_next = {landmark_t, landmark_t};
                end else if (data_job == 3'd1) begin
                    job_a_next = {next_landmark_row_0, landmark_row_2};
                    job_b_next = {landmark_t_next, landmark_t};
                end else begin
                    job_a_next = {next_landmark_row_2, next_landmark_row_1};
                    job_b_next = {landmark_t_next, landmark_t_next};
                end
            end
            CMD_PRODUCT, CMD_PRECONDITION: begin
                case (data_job)
                    3'd0: job_a_next = block_row_0;
                    3'd1: job_a_next = block_row_1;
                    3'd2: job_a_next = block_row_2;
                    3'd3: job_a_next = block_row_3;
                    3'd4: job_a_next = block_row_4;
                    default: job_a_next = block_row_5;
                endcase
                job_tag_next = {OP_CAMROW, 4'd0, (data_command == CMD_PRECONDITION), data_camera, data_job};
            end
            CMD_DIRECTION: begin
                job_kind_next = KIND_ELEM;
                job_a_next = first_iteration ? {6{NEGATIVE_ZERO}} : {6{step}};
                job_b_next = first_iteration ? 192'd0 : data_v;
                job_tag_next = {OP_ELEM, 7'd0, 1'b0, data_camera};
            end
            CMD_RESIDUAL: begin
                job_kind_next = KIND_ELEM;
                job_a_next = {6{step}};
                job_tag_next = {OP_ELEM, 7'd0, 1'b1, data_camera};
            end
            CMD_CURVATURE: begin
                job_a_next = data_a[191:0];
                job_tag_next = {OP_DOT, 6'd0, 1'b0, last_camera, data_camera};
            end
            default: begin
                job_a_next = data_a[191:0];
                job_tag_next = {OP_DOT, 6'd0, 1'b1, last_camera, data_camera};
            end
        endcase
    end

    // Job register
    always @(posedge clk) begin
        if (rst)
            elem_gap <= 2'd2;
        else if (elem_transfer)
            elem_gap <= 2'd0;
        else if (elem_gap != 2'd2)
            elem_gap <= elem_gap + 2'd1;
    end

    always @(posedge clk) begin
        if (rst)
            job_valid <= 1'b0;
        else if (job_load)
            job_valid <= 1'b1;
        else if (job_ready)
            job_valid <= 1'b0;
    end

    wire clk_job;

    pcg_clock_gate u_gate_job (
        .clk         (clk),
        .enable      (job_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_job)
    );

    always @(posedge clk_job) begin
        if (rst) begin
            job_kind <= KIND_ROW6;
            job_a <= 192'd0;
            job_b <= 192'd0;
            job_tag <= 16'd0;
        end else begin
            job_kind <= job_kind_next;
            job_a <= job_a_next;
            job_b <= job_b_next;
            job_tag <= job_tag_next;
        end
    end

    assign empty = ~fetch_valid[1] & ~fetch_valid[2] & ~fetch_valid[3] & ~data_valid & ~job_valid;

endmodule
