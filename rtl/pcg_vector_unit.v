// Vector unit: owns the ports of the two camera-vector memories while the
// block solves. It finishes the element-wise steps that come back from the
// lanes (p = z + beta p, r = r - alpha q), applies the scatter updates
// q = q - w in list order, collects the row results of q = B p and z = M r into
// whole words, and runs x = x + alpha p on its own multiplier and adder.
// The scatter reads q when a result arrives and bypasses the newest value of
// the same camera from the adder output or from the last two results of each
// row pair, because the memory copy can be up to two observations old.
module pcg_vector_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [5:0]   cfg_cameras,
    input  wire         row_valid,
    input  wire [15:0]  row_tag,
    input  wire [31:0]  row_sum0,
    input  wire [31:0]  row_sum1,
    input  wire         elem_valid,
    input  wire [15:0]  elem_tag,
    input  wire [191:0] elem_product,
    input  wire         step_valid,
    input  wire         step_beta,
    input  wire [31:0]  step_value,
    input  wire         pass_start,
    input  wire         x_clear_start,
    input  wire         x_update_start,
    input  wire         seq_v0_read,
    input  wire [5:0]   seq_v0_address,
    input  wire         seq_v1_read,
    input  wire [5:0]   seq_v1_address,
    input  wire [255:0] v0_read_data,
    input  wire [255:0] v1_read_data,
    output reg          v0_ce,
    output reg          v0_we,
    output reg  [5:0]   v0_address,
    output reg  [255:0] v0_write_data,
    output reg          v1_ce,
    output reg          v1_we,
    output reg  [5:0]   v1_address,
    output reg  [255:0] v1_write_data,
    output wire         v0_busy_next,
    output wire         v1_busy_next,
    output reg          p_written,
    output reg          r_written,
    output reg          z_written,
    output wire         x_busy,
    output wire         idle
);

    localparam [2:0] OP_SCATTER = 3'd2;
    localparam [2:0] OP_CAMROW = 3'd3;
    localparam [2:0] OP_ELEM = 3'd5;

    localparam [1:0] ADD_SCATTER = 2'd0;
    localparam [1:0] ADD_DIRECTION = 2'd1;
    localparam [1:0] ADD_RESIDUAL = 2'd2;

    localparam [1:0] WRITE_PLAIN = 2'd0;
    localparam [1:0] WRITE_P = 2'd1;
    localparam [1:0] WRITE_R = 2'd2;
    localparam [1:0] WRITE_X = 2'd3;

    // Arrivals
    wire       scatter_row = row_valid & (row_tag[15:13] == OP_SCATTER);
    wire [1:0] scatter_pair = row_tag[1:0];
    wire [4:0] scatter_camera = row_tag[6:2];
    wire       camera_row = row_valid & (row_tag[15:13] == OP_CAMROW);
    wire [2:0] camera_row_index = row_tag[2:0];
    wire [4:0] camera_row_camera = row_tag[7:3];
    wire       camera_row_z = row_tag[8];
    wire       elem_arrival = elem_valid & (elem_tag[15:13] == OP_ELEM);
    wire [4:0] elem_camera = elem_tag[4:0];
    wire       elem_residual = elem_tag[5];

    // Arrival reads of V1
    wire       read_request = elem_arrival | (scatter_row & (scatter_pair == 2'd0));
    wire [5:0] read_request_address = elem_arrival ? {elem_residual, elem_camera} : {1'b0, scatter_camera};

    reg       read_pending;
    reg [5:0] read_pending_address;
    reg       read_now;
    reg [5:0] read_address;
    reg       read_capture;

    always @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            read_now <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            read_pending <= read_request;
            read_now <= read_pending;
            read_capture <= read_now;
        end
    end

    wire clk_read_address;

    pcg_clock_gate u_gate_read_address (
        .clk         (clk),
        .enable      (read_request | read_pending | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_read_address)
    );

    always @(posedge clk_read_address) begin
        if (rst) begin
            read_pending_address <= 6'd0;
            read_address <= 6'd0;
        end else begin
            if (read_request)
                read_pending_address <= read_request_address;
            if (read_pending)
                read_address <= read_pending_address;
        end
    end

    reg [191:0] vector_read;
    wire        clk_vector_read;

    pcg_clock_gate u_gate_vector_read (
        .clk         (clk),
        .enable      (read_capture | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_vector_read)
    );

    always @(posedge clk_vector_read) begin
        if (rst)
            vector_read <= 192'd0;
        else
            vector_read <= v1_read_data[191:0];
    end

    // Element products, held until the read data arrives
    reg         elem_stage1;
    reg         elem_stage2;
    reg         elem_stage3;
    reg [191:0] elem_hold;
    reg [4:0]   elem_hold_camera;
    reg         elem_hold_residual;
    reg [191:0] elem_work;
    reg [4:0]   elem_work_camera;
    reg         elem_work_residual;

    always @(posedge clk) begin
        if (rst) begin
            elem_stage1 <= 1'b0;
            elem_stage2 <= 1'b0;
            elem_stage3 <= 1'b0;
        end else begin
            elem_stage1 <= elem_arrival;
            elem_stage2 <= elem_stage1;
            elem_stage3 <= elem_stage2;
        end
    end

    wire clk_elem_hold;

    pcg_clock_gate u_gate_elem_hold (
        .clk         (clk),
        .enable      (elem_arrival | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_elem_hold)
    );

    always @(posedge clk_elem_hold) begin
        if (rst) begin
            elem_hold <= 192'd0;
            elem_hold_camera <= 5'd0;
            elem_hold_residual <= 1'b0;
        end else begin
            elem_hold <= elem_product;
            elem_hold_camera <= elem_camera;
            elem_hold_residual <= elem_residual;
        end
    end

    wire clk_elem_work;

    pcg_clock_gate u_gate_elem_work (
        .clk         (clk),
        .enable      (elem_stage3 | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_elem_work)
    );

    always @(posedge clk_elem_work) begin
        if (rst) begin
            elem_work <= 192'd0;
            elem_work_camera <= 5'd0;
            elem_work_residual <= 1'b0;
        end else begin
            elem_work <= elem_hold;
            elem_work_camera <= elem_hold_camera;
            elem_work_residual <= elem_hold_residual;
        end
    end

    // Three add pairs for each element result
    reg       elem_add_valid;
    reg [1:0] elem_add_pair;

    always @(posedge clk) begin
        if (rst) begin
            elem_add_valid <= 1'b0;
            elem_add_pair <= 2'd0;
        end else if (elem_stage3) begin
            elem_add_valid <= 1'b1;
            elem_add_pair <= 2'd0;
        end else if (elem_add_valid) begin
            elem_add_valid <= (elem_add_pair != 2'd2);
            elem_add_pair <= elem_add_pair + 2'd1;
        end
    end

    // Scatter delay line, four stages to meet the read data
    reg [3:0] delay_valid;

    always @(posedge clk) begin
        if (rst)
            delay_valid <= 4'd0;
        else
            delay_valid <= {delay_valid[2:0], scatter_row};
    end

    wire [70:0] delay_out;

    pcg_delay_line #(
        .WIDTH (71),
        .DEPTH (4)
    ) u_scatter_delay (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     ({delay_valid[2:0], scatter_row}),
        .data_in  ({scatter_camera, scatter_pair, row_sum1, row_sum0}),
        .data_out (delay_out)
    );

    wire [31:0] delay_w0 = delay_out[31:0];
    wire [31:0] delay_w1 = delay_out[63:32];
    wire [1:0]  issue_pair = delay_out[65:64];
    wire [4:0]  issue_camera = delay_out[70:66];

    // Adders and their results
    reg  [31:0] add_a0;
    reg  [31:0] add_b0;
    reg  [31:0] add_a1;
    reg  [31:0] add_b1;
    reg  [8:0]  add_tag;
    wire        add_valid = delay_valid[3] | elem_add_valid;
    wire        sum_valid;
    wire [31:0] sum0;
    wire [31:0] sum1;
    wire [8:0]  sum_tag;
    wire        sum1_valid;
    wire        sum1_tag;

    wire [1:0] sum_kind = sum_tag[8:7];
    wire [1:0] sum_pair = sum_tag[6:5];
    wire [4:0] sum_camera = sum_tag[4:0];

    // Recent results, newest first, for every pair of rows
    reg        history_valid [0:2][0:1];
    reg [4:0]  history_camera [0:2][0:1];
    reg [63:0] history_value [0:2][0:1];

    // Operands of a scatter pair
    wire        bypass_hit = sum_valid & (sum_kind == ADD_SCATTER) & (sum_pair == issue_pair) & (sum_camera == issue_camera);
    reg         history_hit_0;
    reg         history_hit_1;
    reg  [63:0] history_value_0;
    reg  [63:0] history_value_1;

    integer candidate;

    always @(*) begin
        history_hit_0 = 1'b0;
        history_hit_1 = 1'b0;
        history_value_0 = 64'd0;
        history_value_1 = 64'd0;
        for (candidate = 0; candidate < 3; candidate = candidate + 1) begin
            if (issue_pair == candidate[1:0]) begin
                history_hit_0 = history_valid[candidate][0] & (history_camera[candidate][0] == issue_camera);
                history_hit_1 = history_valid[candidate][1] & (history_camera[candidate][1] == issue_camera);
                history_value_0 = history_value[candidate][0];
                history_value_1 = history_value[candidate][1];
            end
        end
    end

    wire [63:0] memory_value = (issue_pair == 2'd0) ? vector_read[63:0] :
                               (issue_pair == 2'd1) ? vector_read[127:64] : vector_read[191:128];
    wire [63:0] current_q = bypass_hit ? {sum1, sum0} :
                            history_hit_0 ? history_value_0 :
                            history_hit_1 ? history_value_1 : memory_value;

    // Operands of an element pair
    wire [63:0] elem_read_pair = (elem_add_pair == 2'd0) ? vector_read[63:0] :
                                 (elem_add_pair == 2'd1) ? vector_read[127:64] : vector_read[191:128];
    wire [63:0] elem_product_pair = (elem_add_pair == 2'd0) ? elem_work[63:0] :
                                    (elem_add_pair == 2'd1) ? elem_work[127:64] : elem_work[191:128];

    always @(*) begin
        if (delay_valid[3]) begin
            add_a0 = current_q[31:0];
            add_b0 = {~delay_w0[31], delay_w0[30:0]};
            add_a1 = current_q[63:32];
            add_b1 = {~delay_w1[31], delay_w1[30:0]};
            add_tag = {ADD_SCATTER, issue_pair, issue_camera};
        end else begin
            add_a0 = elem_read_pair[31:0];
            add_b0 = {elem_product_pair[31] ^ elem_work_residual, elem_product_pair[30:0]};
            add_a1 = elem_read_pair[63:32];
            add_b1 = {elem_product_pair[63] ^ elem_work_residual, elem_product_pair[62:32]};
            add_tag = {(elem_work_residual ? ADD_RESIDUAL : ADD_DIRECTION), elem_add_pair, elem_work_camera};
        end
    end

    fp32_add #(
        .TAG_WIDTH (9)
    ) u_add_0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (add_valid),
        .a         (add_a0),
        .b         (add_b0),
        .in_tag    (add_tag),
        .out_valid (sum_valid),
        .result    (sum0),
        .out_tag   (sum_tag)
    );

    fp32_add #(
        .TAG_WIDTH (1)
    ) u_add_1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (add_valid),
        .a         (add_a1),
        .b         (add_b1),
        .in_tag    (1'b0),
        .out_valid (sum1_valid),
        .result    (sum1),
        .out_tag   (sum1_tag)
    );

    // History update
    wire clk_history;
    wire history_load = sum_valid | pass_start;

    pcg_clock_gate u_gate_history (
        .clk         (clk),
        .enable      (history_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_history)
    );

    integer pair;
    integer depth;

    always @(posedge clk_history) begin
        if (rst | pass_start) begin
            for (pair = 0; pair < 3; pair = pair + 1) begin
                for (depth = 0; depth < 2; depth = depth + 1) begin
                    history_valid[pair][depth] <= 1'b0;
                    history_camera[pair][depth] <= 5'd0;
                    history_value[pair][depth] <= 64'd0;
                end
            end
        end else begin
            for (pair = 0; pair < 3; pair = pair + 1) begin
                if (sum_pair == pair[1:0]) begin
                    history_valid[pair][0] <= 1'b1;
                    history_camera[pair][0] <= sum_camera;
                    history_value[pair][0] <= {sum1, sum0};
                    history_valid[pair][1] <= history_valid[pair][0];
                    history_camera[pair][1] <= history_camera[pair][0];
                    history_value[pair][1] <= history_value[pair][0];
                end
            end
        end
    end

    // Row collection for q = B p and z = M r
    reg [31:0] collect [0:5];
    reg        collect_done;
    reg [4:0]  collect_camera;
    reg        collect_z;
    wire       clk_collect;

    always @(posedge clk) begin
        if (rst)
            collect_done <= 1'b0;
        else
            collect_done <= camera_row & (camera_row_index == 3'd5);
    end

    pcg_clock_gate u_gate_collect (
        .clk         (clk),
        .enable      (camera_row | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_collect)
    );

    integer row;

    always @(posedge clk_collect) begin
        if (rst) begin
            for (row = 0; row < 6; row = row + 1)
                collect[row] <= 32'd0;
            collect_camera <= 5'd0;
            collect_z <= 1'b0;
        end else begin
            for (row = 0; row < 6; row = row + 1) begin
                if (camera_row_index == row[2:0])
                    collect[row] <= row_sum0;
            end
            collect_camera <= camera_row_camera;
            collect_z <= camera_row_z;
        end
    end

    // x engine: clear, or x = x + alpha p in eight-cycle slots per camera
    reg        x_clear_active;
    reg        x_update_active;
    reg [5:0]  x_camera;
    reg [2:0]  x_phase;
    reg        x_read_now;
    reg [5:0]  x_read_address;
    reg        x_capture_p;
    reg        x_capture_x;
    reg [191:0] x_p;
    reg [191:0] x_x;
    reg [4:0]  x_p_camera;
    reg        x_multiply_valid;
    reg [2:0]  x_multiply_row;
    reg [31:0] alpha;

    reg  [5:0] x_camera_last;
    wire       x_last_camera = (x_camera == x_camera_last);

    always @(posedge clk) begin
        if (rst)
            x_camera_last <= 6'd0;
        else if (x_clear_start)
            x_camera_last <= cfg_cameras - 6'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            x_clear_active <= 1'b0;
            x_update_active <= 1'b0;
            x_camera <= 6'd0;
            x_phase <= 3'd0;
            x_read_now <= 1'b0;
            x_read_address <= 6'd0;
            x_capture_p <= 1'b0;
            x_capture_x <= 1'b0;
            x_multiply_valid <= 1'b0;
            x_multiply_row <= 3'd0;
        end else begin
            x_capture_p <= 1'b0;
            x_capture_x <= 1'b0;
            x_read_now <= 1'b0;
            if (x_clear_start) begin
                x_clear_active <= 1'b1;
                x_camera <= 6'd0;
            end else if (x_clear_active) begin
                x_camera <= x_camera + 6'd1;
                if (x_last_camera)
                    x_clear_active <= 1'b0;
            end else if (x_update_start) begin
                x_update_active <= 1'b1;
                x_camera <= 6'd0;
                x_phase <= 3'd0;
                x_read_now <= 1'b1;
                x_read_address <= 6'd0;
            end else if (x_update_active) begin
                x_phase <= x_phase + 3'd1;
                if (x_phase == 3'd0) begin
                    x_read_now <= 1'b1;
                    x_read_address <= {1'b1, x_camera[4:0]};
                    x_capture_p <= 1'b1;
                end
                if (x_phase == 3'd1)
                    x_capture_x <= 1'b1;
                if (x_phase == 3'd7) begin
                    x_camera <= x_camera + 6'd1;
                    if (x_last_camera) begin
                        x_update_active <= 1'b0;
                    end else begin
                        x_read_now <= 1'b1;
                        x_read_address <= {1'b0, x_camera[4:0] + 5'd1};
                    end
                end
            end
            if (x_capture_x) begin
                x_multiply_valid <= 1'b1;
                x_multiply_row <= 3'd0;
            end else if (x_multiply_valid) begin
                x_multiply_valid <= (x_multiply_row != 3'd5);
                x_multiply_row <= x_multiply_row + 3'd1;
            end
        end
    end

    wire clk_x_operands;

    pcg_clock_gate u_gate_x_operands (
        .clk         (clk),
        .enable      (x_capture_p | x_capture_x | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_x_operands)
    );

    always @(posedge clk_x_operands) begin
        if (rst) begin
            x_p <= 192'd0;
            x_x <= 192'd0;
            x_p_camera <= 5'd0;
        end else begin
            if (x_capture_p) begin
                x_p <= v0_read_data[191:0];
                x_p_camera <= x_camera[4:0];
            end
            if (x_capture_x)
                x_x <= v0_read_data[191:0];
        end
    end

    wire clk_alpha;
    wire alpha_load = step_valid & ~step_beta;

    pcg_clock_gate u_gate_alpha (
        .clk         (clk),
        .enable      (alpha_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_alpha)
    );

    always @(posedge clk_alpha) begin
        if (rst)
            alpha <= 32'd0;
        else
            alpha <= step_value;
    end

    // The old x value rides in the multiplier tag to meet its product.
    reg [31:0] x_multiply_p;
    reg [31:0] x_multiply_x;

    always @(*) begin
        case (x_multiply_row)
            3'd0: begin
                x_multiply_p = x_p[31:0];
                x_multiply_x = x_x[31:0];
            end
            3'd1: begin
                x_multiply_p = x_p[63:32];
                x_multiply_x = x_x[63:32];
            end
            3'd2: begin
                x_multiply_p = x_p[95:64];
                x_multiply_x = x_x[95:64];
            end
            3'd3: begin
                x_multiply_p = x_p[127:96];
                x_multiply_x = x_x[127:96];
            end
            3'd4: begin
                x_multiply_p = x_p[159:128];
                x_multiply_x = x_x[159:128];
            end
            default: begin
                x_multiply_p = x_p[191:160];
                x_multiply_x = x_x[191:160];
            end
        endcase
    end
    wire        x_product_valid;
    wire [31:0] x_product;
    wire [39:0] x_product_tag;

    fp32_mul #(
        .TAG_WIDTH (40)
    ) u_x_mul (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (x_multiply_valid),
        .a         (alpha),
        .b         (x_multiply_p),
        .in_tag    ({x_multiply_row, x_p_camera, x_multiply_x}),
        .out_valid (x_product_valid),
        .result    (x_product),
        .out_tag   (x_product_tag)
    );

    wire        x_sum_valid;
    wire [31:0] x_sum;
    wire [7:0]  x_sum_tag;

    fp32_add #(
        .TAG_WIDTH (8)
    ) u_x_add (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (x_product_valid),
        .a         (x_product_tag[31:0]),
        .b         (x_product),
        .in_tag    (x_product_tag[39:32]),
        .out_valid (x_sum_valid),
        .result    (x_sum),
        .out_tag   (x_sum_tag)
    );

    wire [2:0] x_sum_row = x_sum_tag[7:5];
    wire [4:0] x_sum_camera = x_sum_tag[4:0];

    reg [31:0] x_new [0:4];
    wire       clk_x_new;

    pcg_clock_gate u_gate_x_new (
        .clk         (clk),
        .enable      (x_sum_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_x_new)
    );

    always @(posedge clk_x_new) begin
        if (rst) begin
            for (row = 0; row < 5; row = row + 1)
                x_new[row] <= 32'd0;
        end else begin
            for (row = 0; row < 5; row = row + 1) begin
                if (x_sum_row == row[2:0])
                    x_new[row] <= x_sum;
            end
        end
    end

    // Write registers
    wire        write0_load_direction = sum_valid & (sum_pair == 2'd2) & (sum_kind == ADD_DIRECTION);
    wire        write0_load_x = x_sum_valid & (x_sum_row == 3'd5);
    wire        write0_load = write0_load_direction | write0_load_x | x_clear_active;
    wire        write1_load_add = sum_valid & (sum_pair == 2'd2) & (sum_kind != ADD_DIRECTION);
    wire        write1_load = write1_load_add | collect_done;
    wire [191:0] add_word = {sum1, sum0, history_value[1][0], history_value[0][0]};

    reg         write0_valid;
    reg [5:0]   write0_address;
    reg [191:0] write0_data;
    reg [1:0]   write0_kind;
    reg         write1_valid;
    reg [5:0]   write1_address;
    reg [191:0] write1_data;
    reg [1:0]   write1_kind;
    reg         write1_z;

    wire write0_now = write0_valid & ~x_read_now;
    wire write1_now = write1_valid & ~read_now;

    always @(posedge clk) begin
        if (rst) begin
            write0_valid <= 1'b0;
            write1_valid <= 1'b0;
        end else begin
            if (write0_load)
                write0_valid <= 1'b1;
            else if (write0_now)
                write0_valid <= 1'b0;
            if (write1_load)
                write1_valid <= 1'b1;
            else if (write1_now)
                write1_valid <= 1'b0;
        end
    end

    wire clk_write0;
    wire clk_write1;

    pcg_clock_gate u_gate_write0 (
        .clk         (clk),
        .enable      (write0_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_write0)
    );

    pcg_clock_gate u_gate_write1 (
        .clk         (clk),
        .enable      (write1_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_write1)
    );

    always @(posedge clk_write0) begin
        if (rst) begin
            write0_address <= 6'd0;
            write0_data <= 192'd0;
            write0_kind <= WRITE_PLAIN;
        end else if (x_clear_active) begin
            write0_address <= {1'b1, x_camera[4:0]};
            write0_data <= 192'd0;
            write0_kind <= WRITE_X;
        end else if (write0_load_x) begin
            write0_address <= {1'b1, x_sum_camera};
            write0_data <= {x_sum, x_new[4], x_new[3], x_new[2], x_new[1], x_new[0]};
            write0_kind <= WRITE_X;
        end else begin
            write0_address <= {1'b0, sum_camera};
            write0_data <= add_word;
            write0_kind <= WRITE_P;
        end
    end

    always @(posedge clk_write1) begin
        if (rst) begin
            write1_address <= 6'd0;
            write1_data <= 192'd0;
            write1_kind <= WRITE_PLAIN;
            write1_z <= 1'b0;
        end else if (collect_done) begin
            write1_address <= {1'b0, collect_camera};
            write1_data <= {collect[5], collect[4], collect[3], collect[2], collect[1], collect[0]};
            write1_kind <= WRITE_PLAIN;
            write1_z <= collect_z;
        end else begin
            write1_address <= {(sum_kind == ADD_RESIDUAL), sum_camera};
            write1_data <= add_word;
            write1_kind <= (sum_kind == ADD_RESIDUAL) ? WRITE_R : WRITE_PLAIN;
            write1_z <= 1'b0;
        end
    end

    reg write1_collect;

    always @(posedge clk) begin
        if (rst)
            write1_collect <= 1'b0;
        else if (write1_load)
            write1_collect <= collect_done;
    end

    // Memory ports
    always @(*) begin
        v0_ce = 1'b0;
        v0_we = 1'b0;
        v0_address = seq_v0_address;
        v0_write_data = {64'd0, write0_data};
        if (x_read_now) begin
            v0_ce = 1'b1;
            v0_address = x_read_address;
        end else if (write0_valid) begin
            v0_ce = 1'b1;
            v0_we = 1'b1;
            v0_address = write0_address;
        end else if (seq_v0_read) begin
            v0_ce = 1'b1;
        end
    end

    always @(*) begin
        v1_ce = 1'b0;
        v1_we = 1'b0;
        v1_address = seq_v1_address;
        v1_write_data = {64'd0, write1_data};
        if (read_now) begin
            v1_ce = 1'b1;
            v1_address = read_address;
        end else if (write1_valid) begin
            v1_ce = 1'b1;
            v1_we = 1'b1;
            v1_address = write1_address;
        end else if (seq_v1_read) begin
            v1_ce = 1'b1;
        end
    end

    assign v0_busy_next = x_clear_active | x_update_active | x_read_now | write0_load | (write0_valid & x_read_now);
    assign v1_busy_next = read_pending | write1_load | (write1_valid & read_now);

    // Written pulses
    always @(posedge clk) begin
        if (rst) begin
            p_written <= 1'b0;
            r_written <= 1'b0;
            z_written <= 1'b0;
        end else begin
            p_written <= write0_now & (write0_kind == WRITE_P);
            r_written <= write1_now & (write1_kind == WRITE_R);
            z_written <= write1_now & write1_collect & write1_z;
        end
    end

    // Activity
    reg [2:0] add_flight;
    reg [2:0] x_multiply_flight;
    reg [2:0] x_add_flight;

    always @(posedge clk) begin
        if (rst) begin
            add_flight <= 3'd0;
            x_multiply_flight <= 3'd0;
            x_add_flight <= 3'd0;
        end else begin
            add_flight <= {add_flight[1:0], add_valid};
            x_multiply_flight <= {x_multiply_flight[1:0], x_multiply_valid};
            x_add_flight <= {x_add_flight[1:0], x_product_valid};
        end
    end

    assign x_busy = x_clear_active | x_update_active | x_capture_p | x_capture_x | x_multiply_valid |
                    (x_multiply_flight != 3'd0) | (x_add_flight != 3'd0) | write0_valid;

    assign idle = ~(read_pending | read_now | read_capture | elem_stage1 | elem_stage2 | elem_stage3 |
                    elem_add_valid | (delay_valid != 4'd0) |
                    (add_flight != 3'd0) | collect_done | write1_valid | x_busy);

    // Element results come at least three cycles apart
    assert property (@(posedge clk) rst || !(elem_arrival && (elem_stage1 || elem_stage2)));

    // Port and adder claims
    assert property (@(posedge clk) rst || !(seq_v1_read && (read_now || write1_valid)));
    assert property (@(posedge clk) rst || !(seq_v0_read && (x_read_now || write0_valid)));
    assert property (@(posedge clk) rst || !(delay_valid[3] && elem_add_valid));
    assert property (@(posedge clk) rst || !(elem_stage3 && elem_add_valid && (elem_add_pair != 2'd2)));
    assert property (@(posedge clk) rst || !(write1_load_add && collect_done));
    assert property (@(posedge clk) rst || !(write1_load && write1_valid && !write1_now));
    assert property (@(posedge clk) rst || !(write0_load && write0_valid && !write0_now));
    assert property (@(posedge clk) rst || !(x_sum_valid && write0_load_direction));

endmodule
