// Binary32 multiplier with flush to zero and round to nearest even, three
// stages. The first stage only registers the operands, because they arrive
// late in the cycle. The second forms the significand product as two 24x12
// partial products and classifies the operands, and the third adds the
// partial products, rounds and packs the result.
module fp32_mul #(
    parameter TAG_WIDTH = 1
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 in_valid,
    input  wire [31:0]          a,
    input  wire [31:0]          b,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output wire                 out_valid,
    output wire [31:0]          result,
    output wire [TAG_WIDTH-1:0] out_tag
);

    // Valid bits
    reg operand_valid;
    reg product_valid;
    reg result_valid;

    always @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            operand_valid <= in_valid;
            product_valid <= operand_valid;
            result_valid <= product_valid;
        end
    end

    // Stage 1: operands
    wire clk_operand;

    pcg_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_operand)
    );

    reg [31:0]          operand_a;
    reg [31:0]          operand_b;
    reg [TAG_WIDTH-1:0] operand_tag;

    always @(posedge clk_operand) begin
        if (rst) begin
            operand_a <= 32'd0;
            operand_b <= 32'd0;
            operand_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            operand_a <= a;
            operand_b <= b;
            operand_tag <= in_tag;
        end
    end

    // Operand classes
    wire [7:0] a_exponent = operand_a[30:23];
    wire [7:0] b_exponent = operand_b[30:23];
    wire       a_zero = (a_exponent == 8'h00);
    wire       b_zero = (b_exponent == 8'h00);
    wire       a_special = (a_exponent == 8'hff);
    wire       b_special = (b_exponent == 8'hff);
    wire       a_nan = a_special & (operand_a[22:0] != 23'd0);
    wire       b_nan = b_special & (operand_b[22:0] != 23'd0);
    wire       a_inf = a_special & (operand_a[22:0] == 23'd0);
    wire       b_inf = b_special & (operand_b[22:0] == 23'd0);

    wire nan_next = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    wire inf_next = a_inf | b_inf;
    wire zero_next = a_zero | b_zero;

    // Partial products
    wire [23:0] a_significand = {1'b1, operand_a[22:0]};
    wire [23:0] b_significand = {1'b1, operand_b[22:0]};
    wire [35:0] partial_low_next = a_significand * b_significand[11:0];
    wire [35:0] partial_high_next = a_significand * b_significand[23:12];

    // Biased exponent before and after a one-place normalization
    wire [9:0] exponent_low_next = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;
    wire [9:0] exponent_high_next = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd126;

    wire overflow_low_next = ~exponent_low_next[9] & (exponent_low_next[8] | (&exponent_low_next[7:0]));
    wire overflow_high_next = ~exponent_high_next[9] & (exponent_high_next[8] | (&exponent_high_next[7:0]));
    wire underflow_low_next = exponent_low_next[9] | (exponent_low_next == 10'd0);
    wire underflow_high_next = exponent_high_next[9] | (exponent_high_next == 10'd0);

    // Stage 2: partial products
    wire clk_product;

    pcg_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (operand_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_product)
    );

    reg [35:0]          partial_low;
    reg [35:0]          partial_high;
    reg [7:0]           exponent_low;
    reg [7:0]           exponent_high;
    reg                 overflow_low;
    reg                 overflow_high;
    reg                 underflow_low;
    reg                 underflow_high;
    reg                 product_sign;
    reg                 product_nan;
    reg                 product_inf;
    reg                 product_zero;
    reg [TAG_WIDTH-1:0] product_tag;

    always @(posedge clk_product) begin
        if (rst) begin
            partial_low <= 36'd0;
            partial_high <= 36'd0;
            exponent_low <= 8'd0;
            exponent_high <= 8'd0;
            overflow_low <= 1'b0;
            overflow_high <= 1'b0;
            underflow_low <= 1'b0;
            underflow_high <= 1'b0;
            product_sign <= 1'b0;
            product_nan <= 1'b0;
            product_inf <= 1'b0;
            product_zero <= 1'b0;
            product_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            partial_low <= partial_low_next;
            partial_high <= partial_high_next;
            exponent_low <= exponent_low_next[7:0];
            exponent_high <= exponent_high_next[7:0];
            overflow_low <= overflow_low_next;
            overflow_high <= overflow_high_next;
            underflow_low <= underflow_low_next;
            underflow_high <= underflow_high_next;
            product_sign <= operand_a[31] ^ operand_b[31];
            product_nan <= nan_next;
            product_inf <= inf_next;
            product_zero <= zero_next;
            product_tag <= operand_tag;
        end
    end

    // Final add and normalization
    wire [47:0] product = {partial_high, 12'd0} + {12'd0, partial_low};
    wire        normalized = product[47];
    wire [23:0] significand = normalized ? product[47:24] : product[46:23];
    wire        round_bit = normalized ? product[23] : product[22];
    wire        sticky_bit = normalized ? (product[22:0] != 23'd0) : (product[21:0] != 22'd0);

    // Round to nearest even
    wire        round_up = round_bit & (sticky_bit | significand[0]);
    wire [24:0] rounded = {1'b0, significand} + {24'd0, round_up};

    // The largest product, (2^24 - 1)^2, has 0xfffffe in its top 24 bits, so a
    // normalized product never carries out of rounding and the exponent moves
    // by one place at most.
    wire       exponent_step = normalized | rounded[24];
    wire [7:0] exponent_field = exponent_step ? exponent_high : exponent_low;
    wire       overflow = exponent_step ? overflow_high : overflow_low;
    wire       underflow = exponent_step ? underflow_high : underflow_low;

    // Special values
    reg [31:0] result_next;

    always @* begin
        if (product_nan)
            result_next = 32'h7fc00000;
        else if (product_inf)
            result_next = {product_sign, 8'hff, 23'd0};
        else if (product_zero)
            result_next = {product_sign, 31'd0};
        else if (overflow)
            result_next = {product_sign, 8'hff, 23'd0};
        else if (underflow)
            result_next = {product_sign, 31'd0};
        else
            result_next = {product_sign, exponent_field, rounded[22:0]};
    end

    // Stage 3: result
    wire clk_result;

    pcg_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (product_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_result)
    );

    reg [31:0]          result_value;
    reg [TAG_WIDTH-1:0] result_tag;

    always @(posedge clk_result) begin
        if (rst) begin
            result_value <= 32'd0;
            result_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            result_value <= result_next;
            result_tag <= product_tag;
        end
    end

    assign out_valid = result_valid;
    assign result = result_value;
    assign out_tag = result_tag;

endmodule
