// Binary32 multiplier with flush to zero and round to nearest even, three
// stages. The first stage classifies the operands, forms the exponent and
// multiplies the significands in four 24x6 slices. The second adds the slices,
// and the third normalizes, rounds and packs the result.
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

    // Operand classes
    wire [7:0] a_exponent = a[30:23];
    wire [7:0] b_exponent = b[30:23];
    wire       a_zero = (a_exponent == 8'h00);
    wire       b_zero = (b_exponent == 8'h00);
    wire       a_special = (a_exponent == 8'hff);
    wire       b_special = (b_exponent == 8'hff);
    wire       a_nan = a_special & (a[22:0] != 23'd0);
    wire       b_nan = b_special & (b[22:0] != 23'd0);
    wire       a_inf = a_special & (a[22:0] == 23'd0);
    wire       b_inf = b_special & (b[22:0] == 23'd0);

    wire nan_next = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    wire inf_next = a_inf | b_inf;
    wire zero_next = a_zero | b_zero;

    // Partial products. The product is cut into four 24x6 slices, each with
    // its own adder, because synthesis maps a written carry-save tree to
    // slower logic.
    wire [23:0] a_significand = {1'b1, a[22:0]};
    wire [23:0] b_significand = {1'b1, b[22:0]};

    wire [29:0] partial_0_next = a_significand * b_significand[5:0];
    wire [29:0] partial_1_next = a_significand * b_significand[11:6];
    wire [29:0] partial_2_next = a_significand * b_significand[17:12];
    wire [29:0] partial_3_next = a_significand * b_significand[23:18];

    // Biased exponent before and after a one-place normalization
    wire [9:0] exponent_low_next = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;
    wire [9:0] exponent_high_next = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd126;

    wire overflow_low_next = ~exponent_low_next[9] & (exponent_low_next[8] | (&exponent_low_next[7:0]));
    wire overflow_high_next = ~exponent_high_next[9] & (exponent_high_next[8] | (&exponent_high_next[7:0]));
    wire underflow_low_next = exponent_low_next[9] | (exponent_low_next == 10'd0);
    wire underflow_high_next = exponent_high_next[9] | (exponent_high_next == 10'd0);

    // Stage 1: partial products
    wire clk_operand;

    pcg_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_operand)
    );

    reg [29:0]          partial_0;
    reg [29:0]          partial_1;
    reg [29:0]          partial_2;
    reg [29:0]          partial_3;
    reg [7:0]           operand_exponent_low;
    reg [7:0]           operand_exponent_high;
    reg                 operand_overflow_low;
    reg                 operand_overflow_high;
    reg                 operand_underflow_low;
    reg                 operand_underflow_high;
    reg                 operand_sign;
    reg                 operand_nan;
    reg                 operand_inf;
    reg                 operand_zero;
    reg [TAG_WIDTH-1:0] operand_tag;

    always @(posedge clk_operand) begin
        if (rst) begin
            partial_0 <= 30'd0;
            partial_1 <= 30'd0;
            partial_2 <= 30'd0;
            partial_3 <= 30'd0;
            operand_exponent_low <= 8'd0;
            operand_exponent_high <= 8'd0;
            operand_overflow_low <= 1'b0;
            operand_overflow_high <= 1'b0;
            operand_underflow_low <= 1'b0;
            operand_underflow_high <= 1'b0;
            operand_sign <= 1'b0;
            operand_nan <= 1'b0;
            operand_inf <= 1'b0;
            operand_zero <= 1'b0;
            operand_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            partial_0 <= partial_0_next;
            partial_1 <= partial_1_next;
            partial_2 <= partial_2_next;
            partial_3 <= partial_3_next;
            operand_exponent_low <= exponent_low_next[7:0];
            operand_exponent_high <= exponent_high_next[7:0];
            operand_overflow_low <= overflow_low_next;
            operand_overflow_high <= overflow_high_next;
            operand_underflow_low <= underflow_low_next;
            operand_underflow_high <= underflow_high_next;
            operand_sign <= a[31] ^ b[31];
            operand_nan <= nan_next;
            operand_inf <= inf_next;
            operand_zero <= zero_next;
            operand_tag <= in_tag;
        end
    end

    // Significand product, of which the rounding needs bits 47 to 22 and
    // whether any bit below is set
    wire [47:0] product_next = {18'd0, partial_0} + {12'd0, partial_1, 6'd0} + {6'd0, partial_2, 12'd0} + {partial_3, 18'd0};
    wire        low_nonzero_next = (product_next[21:0] != 22'd0);

    // Stage 2: product
    wire clk_product;

    pcg_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (operand_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_product)
    );

    reg [47:22]         product;
    reg                 low_nonzero;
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
            product <= 26'd0;
            low_nonzero <= 1'b0;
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
            product <= product_next[47:22];
            low_nonzero <= low_nonzero_next;
            exponent_low <= operand_exponent_low;
            exponent_high <= operand_exponent_high;
            overflow_low <= operand_overflow_low;
            overflow_high <= operand_overflow_high;
            underflow_low <= operand_underflow_low;
            underflow_high <= operand_underflow_high;
            product_sign <= operand_sign;
            product_nan <= operand_nan;
            product_inf <= operand_inf;
            product_zero <= operand_zero;
            product_tag <= operand_tag;
        end
    end

    // Normalization
    wire        normalized = product[47];
    wire [23:0] significand = normalized ? product[47:24] : product[46:23];
    wire        round_bit = normalized ? product[23] : product[22];
    wire        sticky_bit = normalized ? (product[22] | low_nonzero) : low_nonzero;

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
