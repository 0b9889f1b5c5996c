// Binary32 divider with flush to zero and round to nearest even, one division
// at a time in 16 cycles. The operands are registered on acceptance and held
// until the result is out. A setup cycle loads twice the dividend significand
// and three times the divisor significand, thirteen restoring radix-4 steps
// then give 26 quotient bits, and a last cycle rounds and packs the result.
module fp32_div #(
    parameter TAG_WIDTH = 1
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 in_valid,
    output wire                 in_ready,
    input  wire [31:0]          a,
    input  wire [31:0]          b,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output wire                 out_valid,
    output wire [31:0]          result,
    output wire [TAG_WIDTH-1:0] out_tag
);

    // Sequencing
    reg       busy;
    reg [3:0] step;
    reg       result_valid;

    wire accept = in_valid & ~busy;
    wire setup = busy & (step == 4'd0);
    wire iterate = busy & (step != 4'd14);
    wire finish = busy & (step == 4'd14);

    always @(posedge clk) begin
        if (rst)
            busy <= 1'b0;
        else if (accept)
            busy <= 1'b1;
        else if (finish)
            busy <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst | accept)
            step <= 4'd0;
        else if (busy)
            step <= step + 4'd1;
    end

    always @(posedge clk) begin
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= finish;
    end

    assign in_ready = ~busy;

    // Operands, held for the whole division
    wire clk_operand;

    pcg_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (accept | rst),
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

    wire [23:0] dividend = {1'b1, operand_a[22:0]};
    wire [23:0] divisor = {1'b1, operand_b[22:0]};

    // Divisor multiple
    wire clk_multiple;

    pcg_clock_gate u_gate_multiple (
        .clk         (clk),
        .enable      (setup | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_multiple)
    );

    reg [25:0] divisor_triple;

    always @(posedge clk_multiple) begin
        if (rst)
            divisor_triple <= 26'd0;
        else
            divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end

    // Quotient digit selection
    reg [25:0] partial;
    reg [25:0] quotient;

    wire [26:0] less_one = {1'b0, partial} - {3'b000, divisor};
    wire [26:0] less_two = {1'b0, partial} - {2'b00, divisor, 1'b0};
    wire [26:0] less_three = {1'b0, partial} - {1'b0, divisor_triple};

    reg [1:0]  digit;
    reg [23:0] remainder;

    always @* begin
        if (!less_three[26]) begin
            digit = 2'd3;
            remainder = less_three[23:0];
        end else if (!less_two[26]) begin
            digit = 2'd2;
            remainder = less_two[23:0];
        end else if (!less_one[26]) begin
            digit = 2'd1;
            remainder = less_one[23:0];
        end else begin
            digit = 2'd0;
            remainder = partial[23:0];
        end
    end

    // Partial remainder and quotient
    wire clk_iterate;

    pcg_clock_gate u_gate_iterate (
        .clk         (clk),
        .enable      (iterate | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_iterate)
    );

    always @(posedge clk_iterate) begin
        if (rst) begin
            partial <= 26'd0;
            quotient <= 26'd0;
        end else if (setup) begin
            partial <= {1'b0, dividend, 1'b0};
            quotient <= 26'd0;
        end else begin
            partial <= {remainder, 2'b00};
            quotient <= {quotient[23:0], digit};
        end
    end

    // Operand classes
    wire       a_sign = operand_a[31];
    wire       b_sign = operand_b[31];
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

    wire quotient_sign = a_sign ^ b_sign;
    wire quotient_nan = a_nan | b_nan | (a_zero & b_zero) | (a_inf & b_inf);
    wire quotient_inf = a_inf | b_zero;
    wire quotient_zero = a_zero | b_inf;

    // Normalization
    wire        normalized = quotient[25];
    wire [23:0] significand = normalized ? quotient[25:2] : quotient[24:1];
    wire        round_bit = normalized ? quotient[1] : quotient[0];
    wire        sticky_bit = (normalized & quotient[0]) | (partial != 26'd0);

    // Round to nearest even
    wire        round_up = round_bit & (sticky_bit | significand[0]);
    wire [23:0] rounded = significand + {23'd0, round_up};

    // Biased exponent for a quotient below one and at or above one. Rounding
    // never carries out, because a quotient of two significands is either
    // below 1 - 2^-24 or at most 2 - 2^-23, and both bounds are representable.
    wire [9:0] exponent_low = {2'b00, a_exponent} - {2'b00, b_exponent} + 10'd126;
    wire [9:0] exponent_high = {2'b00, a_exponent} - {2'b00, b_exponent} + 10'd127;

    wire overflow_low = ~exponent_low[9] & (exponent_low[8] | (&exponent_low[7:0]));
    wire overflow_high = ~exponent_high[9] & (exponent_high[8] | (&exponent_high[7:0]));
    wire underflow_low = exponent_low[9] | (exponent_low == 10'd0);
    wire underflow_high = exponent_high[9] | (exponent_high == 10'd0);

    wire [7:0] exponent_field = normalized ? exponent_high[7:0] : exponent_low[7:0];
    wire       overflow = normalized ? overflow_high : overflow_low;
    wire       underflow = normalized ? underflow_high : underflow_low;

    // Special values
    reg [31:0] result_next;

    always @* begin
        if (quotient_nan)
            result_next = 32'h7fc00000;
        else if (quotient_inf)
            result_next = {quotient_sign, 8'hff, 23'd0};
        else if (quotient_zero)
            result_next = {quotient_sign, 31'd0};
        else if (overflow)
            result_next = {quotient_sign, 8'hff, 23'd0};
        else if (underflow)
            result_next = {quotient_sign, 31'd0};
        else
            result_next = {quotient_sign, exponent_field, rounded[22:0]};
    end

    // Result, held until the next one
    wire clk_result;

    pcg_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (finish | rst),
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
            result_tag <= operand_tag;
        end
    end

    assign out_valid = result_valid;
    assign result = result_value;
    assign out_tag = result_tag;

endmodule
