// Dot products, stop tests and step sizes. Each camera's dot row is added
// into one of four interleaved partial sums (camera i into P[i mod 4]), and
// after the last camera the sums are merged as (P0 + P1) + (P2 + P3). A
// finished r . z or p . q is tested in the specification's order, and the
// step size (alpha = delta / pq, beta = delta' / delta) comes from the divider
// into the step register, the first of the three broadcast stages.
module pcg_dot_divide (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        solve_start,
    input  wire [31:0] cfg_tol,
    input  wire [15:0] cfg_cap,
    input  wire        row_valid,
    input  wire [15:0] row_tag,
    input  wire [31:0] row_sum,
    output reg         stop_valid,
    output reg  [3:0]  stop_code,
    output reg         go_valid,
    output reg         step_valid,
    output reg         step_beta,
    output reg  [31:0] step_value,
    output reg  [15:0] iterations,
    output reg  [31:0] delta_first,
    output reg  [31:0] delta_last,
    output reg  [31:0] longest_iteration,
    output reg  [5:0]  step_latency
);

    localparam [2:0] OP_DOT = 3'd4;

    localparam [3:0] CONVERGED = 4'd0;
    localparam [3:0] ITERATION_CAP = 4'd1;
    localparam [3:0] NOT_FINITE = 4'd3;
    localparam [3:0] ZERO_CURVATURE = 4'd4;
    localparam [3:0] BREAKDOWN = 4'd5;
    localparam [3:0] PRECISION_LIMIT = 4'd6;

    localparam [31:0] NEGATIVE_ZERO = 32'h8000_0000;

    // Row decode
    wire       dot_row = row_valid & (row_tag[15:13] == OP_DOT);
    wire [4:0] row_camera = row_tag[4:0];
    wire       row_last = row_tag[5];
    wire       row_kind_rz = row_tag[6];
    wire [1:0] row_partial = row_camera[1:0];
    wire       row_first_round = (row_camera[4:2] == 3'd0);

    // Adder and its result
    reg         add_valid;
    reg  [31:0] add_a;
    reg  [31:0] add_b;
    reg  [4:0]  add_tag;
    wire        sum_valid;
    wire [31:0] sum;
    wire [4:0]  sum_tag;

    fp32_add #(
        .TAG_WIDTH (5)
    ) u_add (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (add_valid),
        .a         (add_a),
        .b         (add_b),
        .in_tag    (add_tag),
        .out_valid (sum_valid),
        .result    (sum),
        .out_tag   (sum_tag)
    );

    wire [1:0] sum_phase = sum_tag[4:3];
    wire [1:0] sum_partial = sum_tag[2:1];
    wire       sum_last = sum_tag[0];
    wire       accumulate_done = sum_valid & (sum_phase == 2'd0);
    wire       merge_start = accumulate_done & sum_last;
    wire       dot_done = sum_valid & (sum_phase == 2'd3);

    // Partial sums
    reg  [31:0] partial_0;
    reg  [31:0] partial_1;
    reg  [31:0] partial_2;
    reg  [31:0] partial_3;
    reg  [31:0] merge_low;
    reg         merge_high_pending;

    wire [31:0] partial_selected = (row_partial == 2'd0) ? partial_0 :
                                   (row_partial == 2'd1) ? partial_1 :
                                   (row_partial == 2'd2) ? partial_2 : partial_3;

    // The last camera's sum leaves the adder in the cycle the first merge
    // issues, so it is bypassed into that merge.
    wire [31:0] merge_a = (sum_partial == 2'd0) ? sum : partial_0;
    wire [31:0] merge_b = (sum_partial == 2'd1) ? sum : partial_1;

    // Adder operands
    always @(*) begin
        add_valid = 1'b0;
        add_a = 32'd0;
        add_b = 32'd0;
        add_tag = 5'd0;
        if (dot_row) begin
            add_valid = 1'b1;
            add_a = row_first_round ? NEGATIVE_ZERO : partial_selected;
            add_b = row_sum;
            add_tag = {2'd0, row_partial, row_last};
        end else if (merge_start) begin
            add_valid = 1'b1;
            add_a = merge_a;
            add_b = merge_b;
            add_tag = {2'd1, 2'd0, 1'b0};
        end else if (merge_high_pending) begin
            add_valid = 1'b1;
            add_a = partial_2;
            add_b = partial_3;
            add_tag = {2'd2, 2'd0, 1'b0};
        end else if (sum_valid & (sum_phase == 2'd2)) begin
            add_valid = 1'b1;
            add_a = merge_low;
            add_b = sum;
            add_tag = {2'd3, 2'd0, 1'b0};
        end
    end

    always @(posedge clk) begin
        if (rst)
            merge_high_pending <= 1'b0;
        else
            merge_high_pending <= merge_start;
    end

    wire clk_partial;
    wire partial_load = accumulate_done | (dot_row & (row_camera == 5'd0)) | (sum_valid & (sum_phase == 2'd1));

    pcg_clock_gate u_gate_partial (
        .clk         (clk),
        .enable      (partial_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_partial)
    );

    // A new dot starts every partial sum at -0, so that a window with fewer
    // than four cameras merges -0 for the sums it never reaches.
    always @(posedge clk_partial) begin
        if (rst) begin
            partial_0 <= NEGATIVE_ZERO;
            partial_1 <= NEGATIVE_ZERO;
            partial_2 <= NEGATIVE_ZERO;
            partial_3 <= NEGATIVE_ZERO;
            merge_low <= 32'd0;
        end else begin
            if (dot_row & (row_camera == 5'd0)) begin
                partial_1 <= NEGATIVE_ZERO;
                partial_2 <= NEGATIVE_ZERO;
                partial_3 <= NEGATIVE_ZERO;
            end
            if (accumulate_done) begin
                case (sum_partial)
                    2'd0: partial_0 <= sum;
                    2'd1: partial_1 <= sum;
                    2'd2: partial_2 <= sum;
                    default: partial_3 <= sum;
                endcase
            end
            if (sum_valid & (sum_phase == 2'd1))
                merge_low <= sum;
        end
    end

    // Kind of the running dot
    reg dot_kind_rz;
    reg have_delta_first;

    always @(posedge clk) begin
        if (rst) begin
            dot_kind_rz <= 1'b0;
        end else if (dot_row) begin
            dot_kind_rz <= row_kind_rz;
        end
    end

    // Tests on the finished dot
    wire sum_top = (sum[30:23] == 8'hff);
    wire sum_zero = (sum[30:0] == 31'd0);
    wire sum_negative = sum[31] & ~sum_zero;

    reg  [31:0] delta;
    reg  [31:0] threshold;
    reg  [31:0] tolerance_square;
    wire [15:0] iterations_next = iterations + 16'd1;

    wire rz_done = dot_done & dot_kind_rz;
    wire pq_done = dot_done & ~dot_kind_rz;
    wire later_delta = rz_done & have_delta_first;
    wire first_delta = rz_done & ~have_delta_first;

    wire delta_converged = (sum[30:0] <= threshold[30:0]);
    wire delta_at_cap = (iterations_next == cfg_cap);

    // A delta' below 2^-100 (exponent field under 27) ends the solve with PRECISION_LIMIT.
    // Further down, the products of r . z and p . q start to flush and the recurrence
    // grows again, so a threshold below the floor would let a converged x diverge.
    wire delta_below_floor = (sum[30:23] < 8'd27);

    wire rz_stop_not_finite = rz_done & sum_top;
    wire rz_stop_breakdown = rz_done & ~sum_top & sum_negative;
    wire rz_tests_passed = rz_done & ~sum_top & ~sum_negative;
    wire later_converged = later_delta & rz_tests_passed & delta_converged;
    wire later_continues = later_delta & rz_tests_passed & ~delta_converged;
    wire later_floor = later_continues & delta_below_floor;
    wire later_cap = later_continues & ~delta_below_floor & delta_at_cap;
    wire beta_start = later_continues & ~delta_below_floor & ~delta_at_cap;
    wire threshold_start = first_delta & rz_tests_passed;

    wire pq_stop_not_finite = pq_done & sum_top;
    wire pq_stop_zero = pq_done & ~sum_top & sum_zero;
    wire pq_stop_breakdown = pq_done & ~sum_top & ~sum_zero & sum[31];
    wire alpha_start = pq_done & ~sum_top & ~sum_zero & ~sum[31];

    // Multiplier for tol x tol and the threshold
    reg         product_valid_in;
    reg  [31:0] product_a;
    reg  [31:0] product_b;
    wire        product_valid;
    wire [31:0] product;
    wire        product_threshold;

    // The configuration register sits by the load port, across the die from the multiplier,
    // so the multiplier reads a copy taken here. A configuration packet is written at least
    // two cycles before solve_start, which the assertion below checks.
    reg  [31:0] tolerance;
    wire        clk_tolerance;

    pcg_clock_gate u_gate_tolerance (
        .clk         (clk),
        .enable      ((tolerance != cfg_tol) | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_tolerance)
    );

    always @(posedge clk_tolerance) begin
        if (rst)
            tolerance <= 32'd0;
        else
            tolerance <= cfg_tol;
    end

    always @(*) begin
        product_valid_in = solve_start | threshold_start;
        product_a = solve_start ? tolerance : tolerance_square;
        product_b = solve_start ? tolerance : sum;
    end

    fp32_mul #(
        .TAG_WIDTH (1)
    ) u_mul (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (product_valid_in),
        .a         (product_a),
        .b         (product_b),
        .in_tag    (threshold_start),
        .out_valid (product_valid),
        .result    (product),
        .out_tag   (product_threshold)
    );

    wire threshold_done = product_valid & product_threshold;
    wire first_converged = threshold_done & (delta[30:0] <= product[30:0]);
    wire first_cap = threshold_done & ~first_converged & (cfg_cap == 16'd0);
    wire first_go = threshold_done & ~first_converged & (cfg_cap != 16'd0);

    // Divider
    wire        divide_start = alpha_start | beta_start;
    wire [31:0] divide_a = beta_start ? sum : delta;
    wire [31:0] divide_b = beta_start ? delta : sum;
    wire        divide_ready;
    wire        quotient_valid;
    wire [31:0] quotient;
    wire        quotient_beta;

    fp32_div #(
        .TAG_WIDTH (1)
    ) u_div (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (divide_start),
        .a         (divide_a),
        .b         (divide_b),
        .in_tag    (beta_start),
        .in_ready  (divide_ready),
        .out_valid (quotient_valid),
        .result    (quotient),
        .out_tag   (quotient_beta)
    );

    wire quotient_top = (quotient[30:23] == 8'hff);
    wire step_load = quotient_valid & ~quotient_top;

    // Solve values
    wire clk_values;
    wire values_load = solve_start | rz_done | threshold_done | (product_valid & ~product_threshold);

    pcg_clock_gate u_gate_values (
        .clk         (clk),
        .enable      (values_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_values)
    );

    always @(posedge clk_values) begin
        if (rst) begin
            delta <= 32'd0;
            delta_first <= 32'd0;
            delta_last <= 32'd0;
            threshold <= 32'd0;
            tolerance_square <= 32'd0;
            iterations <= 16'd0;
            have_delta_first <= 1'b0;
        end else begin
            if (solve_start) begin
                delta_first <= 32'd0;
                delta_last <= 32'd0;
                iterations <= 16'd0;
                have_delta_first <= 1'b0;
            end
            if (product_valid & ~product_threshold)
                tolerance_square <= product;
            if (threshold_done)
                threshold <= product;
            if (rz_done) begin
                delta_last <= sum;
                delta <= sum;
                have_delta_first <= 1'b1;
                if (first_delta)
                    delta_first <= sum;
                else
                    iterations <= iterations_next;
            end
        end
    end

    // Decisions
    always @(posedge clk) begin
        if (rst) begin
            stop_valid <= 1'b0;
            stop_code <= 4'd0;
            go_valid <= 1'b0;
            step_valid <= 1'b0;
        end else begin
            stop_valid <= 1'b0;
            go_valid <= 1'b0;
            step_valid <= step_load;
            if (rz_stop_not_finite | pq_stop_not_finite | (quotient_valid & quotient_top)) begin
                stop_valid <= 1'b1;
                stop_code <= NOT_FINITE;
            end else if (rz_stop_breakdown | pq_stop_breakdown) begin
                stop_valid <= 1'b1;
                stop_code <= BREAKDOWN;
            end else if (pq_stop_zero) begin
                stop_valid <= 1'b1;
                stop_code <= ZERO_CURVATURE;
            end else if (later_converged | first_converged) begin
                stop_valid <= 1'b1;
                stop_code <= CONVERGED;
            end else if (later_floor) begin
                stop_valid <= 1'b1;
                stop_code <= PRECISION_LIMIT;
            end else if (later_cap | first_cap) begin
                stop_valid <= 1'b1;
                stop_code <= ITERATION_CAP;
            end else if (first_go | step_load) begin
                go_valid <= 1'b1;
            end
        end
    end

    // Step register, first broadcast stage
    wire clk_step;

    pcg_clock_gate u_gate_step (
        .clk         (clk),
        .enable      (step_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_step)
    );

    always @(posedge clk_step) begin
        if (rst) begin
            step_value <= 32'd0;
            step_beta <= 1'b0;
        end else begin
            step_value <= quotient;
            step_beta <= quotient_beta;
        end
    end

    // Iteration length between consecutive delta decisions
    reg        solving;
    reg [31:0] iteration_counter;

    always @(posedge clk) begin
        if (rst) begin
            solving <= 1'b0;
            iteration_counter <= 32'd0;
        end else begin
            if (solve_start)
                solving <= 1'b1;
            else if (stop_valid)
                solving <= 1'b0;
            if (solve_start)
                iteration_counter <= 32'd0;
            else if (rz_done)
                iteration_counter <= 32'd1;
            else if (solving)
                iteration_counter <= iteration_counter + 32'd1;
        end
    end

    always @(posedge clk_values) begin
        if (rst)
            longest_iteration <= 32'd0;
        else if (solve_start)
            longest_iteration <= 32'd0;
        else if (rz_done & have_delta_first & (iteration_counter > longest_iteration))
            longest_iteration <= iteration_counter;
    end

    // Cycles from the last dot row to the step register
    reg       latency_running;
    reg [5:0] latency_counter;

    always @(posedge clk) begin
        if (rst) begin
            latency_running <= 1'b0;
            latency_counter <= 6'd0;
        end else begin
            if (dot_row & row_last) begin
                latency_running <= 1'b1;
                latency_counter <= 6'd1;
            end else if (step_load | stop_valid) begin
                latency_running <= 1'b0;
            end else if (latency_running & (latency_counter != 6'h3f)) begin
                latency_counter <= latency_counter + 6'd1;
            end
        end
    end

    always @(posedge clk_step) begin
        if (rst)
            step_latency <= 6'd0;
        else
            step_latency <= latency_counter;
    end

    // The lanes take ten cycles from the last product to the dot row (the
    // assembler and three tree levels), and the step needs three more to reach
    // the lanes from here, so 27 cycles keep the last product to the step at
    // the lanes within 40.
    assert property (@(posedge clk) rst || !step_load || (latency_counter <= 6'd27));

    // One adder claim a cycle
    assert property (@(posedge clk) rst || ((dot_row + merge_start + merge_high_pending + (sum_valid & (sum_phase == 2'd2))) <= 1));

    // A division only starts on an idle divider
    assert property (@(posedge clk) rst || !divide_start || divide_ready);

    // The tolerance copy is current when a solve starts
    assert property (@(posedge clk) rst || !solve_start || (tolerance == cfg_tol));

    // A p . q or delta that failed its tests never reaches the divider
    assert property (@(posedge clk) rst || !divide_start || (~divide_b[31] & (divide_b[30:0] != 31'd0) & (divide_b[30:23] != 8'hff)));

endmodule
