// Binary32 adder with flush to zero and round to nearest even, three stages.
// The first stage classifies the operands, orders them by exponent and
// computes the alignment shift. The second aligns the smaller significand,
// adds or subtracts and counts the leading zeros of the sum. The third
// normalizes, rounds and packs the result.
module fp32_add #(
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
    reg sum_valid;
    reg result_valid;

    always @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            sum_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            operand_valid <= in_valid;
            sum_valid <= operand_valid;
            result_valid <= sum_valid;
        end
    end

    // Operand classes
    wire       a_sign = a[31];
    wire       b_sign = b[31];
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

    wire nan_next = a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
    wire inf_next = a_inf | b_inf;

    // Subnormal operands lose their fraction here, which flushes them to zero.
    wire [23:0] a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
    wire [23:0] b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

    // Operands are ordered by exponent alone, which a short subtraction
    // decides. Equal exponents with the larger fraction in b are left to
    // stage 2.
    wire [8:0] difference_ab = {1'b0, a_exponent} - {1'b0, b_exponent};
    wire [7:0] difference_ba = b_exponent - a_exponent;
    wire       b_exponent_larger = difference_ab[8];
    wire [7:0] exponent_difference = b_exponent_larger ? difference_ba : difference_ab[7:0];
    wire [4:0] shift_amount_next = (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];

    wire [23:0] larger_significand_next = b_exponent_larger ? b_significand : a_significand;
    wire [23:0] smaller_significand_next = b_exponent_larger ? a_significand : b_significand;
    wire [7:0]  larger_exponent_next = b_exponent_larger ? b_exponent : a_exponent;

    // Signs, resolved in stage 2 once the order is known
    wire inf_sign_next = a_inf ? a_sign : b_sign;
    wire exponent_sign_next = b_exponent_larger ? b_sign : a_sign;

    // An exact zero sum is negative only for (-0) + (-0).
    wire zero_sign_next = a_sign & b_sign;

    // Stage 1: ordered operands
    wire clk_operand;

    pcg_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_operand)
    );

    reg [23:0]          larger_significand;
    reg [23:0]          smaller_significand;
    reg [7:0]           operand_exponent;
    reg [4:0]           shift_amount;
    reg                 subtract;
    reg                 exponent_sign;
    reg                 reverse_sign;
    reg                 inf_sign;
    reg                 operand_zero_sign;
    reg                 operand_nan;
    reg                 operand_inf;
    reg [TAG_WIDTH-1:0] operand_tag;

    always @(posedge clk_operand) begin
        if (rst) begin
            larger_significand <= 24'd0;
            smaller_significand <= 24'd0;
            operand_exponent <= 8'd0;
            shift_amount <= 5'd0;
            subtract <= 1'b0;
            exponent_sign <= 1'b0;
            reverse_sign <= 1'b0;
            inf_sign <= 1'b0;
            operand_zero_sign <= 1'b0;
            operand_nan <= 1'b0;
            operand_inf <= 1'b0;
            operand_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            larger_significand <= larger_significand_next;
            smaller_significand <= smaller_significand_next;
            operand_exponent <= larger_exponent_next;
            shift_amount <= shift_amount_next;
            subtract <= a_sign ^ b_sign;
            exponent_sign <= exponent_sign_next;
            reverse_sign <= b_sign;
            inf_sign <= inf_sign_next;
            operand_zero_sign <= zero_sign_next;
            operand_nan <= nan_next;
            operand_inf <= inf_next;
            operand_tag <= in_tag;
        end
    end

    // Alignment with guard and round bits. Bit i of the smaller significand
    // falls below the round bit when the shift is at least i + 3, so the
    // sticky bit is taken beside the shifter rather than from its output.
    wire [25:0] aligned_top = {smaller_significand, 2'b00} >> shift_amount;
    wire [23:0] below_round;

    genvar position;
    generate
        for (position = 0; position < 24; position = position + 1) begin : g_sticky
            assign below_round[position] = smaller_significand[position] & (shift_amount >= position + 3);
        end
    endgenerate

    wire        sticky = (below_round != 24'd0);
    wire [26:0] aligned = {aligned_top, sticky};

    // Add or subtract
    wire [27:0] larger_extended = {1'b0, larger_significand, 3'b000};
    wire [27:0] smaller_extended = {1'b0, smaller_significand, 3'b000};
    wire [27:0] ordered_sum = subtract ? larger_extended - {1'b0, aligned} : larger_extended + {1'b0, aligned};

    // With equal exponents the fraction of b can be the larger one. The
    // difference the other way round is formed beside the main adder and
    // chosen at its output, which keeps the comparison off the adder path.
    wire        reverse = (shift_amount == 5'd0) & (smaller_significand > larger_significand);
    wire [27:0] reverse_difference = smaller_extended - larger_extended;
    wire [27:0] sum_next = (subtract & reverse) ? reverse_difference : ordered_sum;

    // Sign
    wire sign_next = operand_inf ? inf_sign : (reverse ? reverse_sign : exponent_sign);

    // Leading zeros matter only for a subtraction of operands at most one
    // place apart, so they are counted on separate differences that skip
    // the alignment shifter.
    function [4:0] leading_zeros_of;
        input [27:0] value;
        integer index;
        begin
            leading_zeros_of = 5'd28;
            for (index = 0; index < 28; index = index + 1) begin
                if (value[index])
                    leading_zeros_of = 5'd27 - index[4:0];
            end
        end
    endfunction

    wire [27:0] near_aligned = shift_amount[0] ? {2'b00, smaller_significand, 2'b00} : smaller_extended;
    wire [27:0] near_difference = larger_extended - near_aligned;
    wire [4:0]  leading_zeros_next = reverse ? leading_zeros_of(reverse_difference) : leading_zeros_of(near_difference);

    // Stage 2: sum
    wire clk_sum;

    pcg_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (operand_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_sum)
    );

    reg [27:0]          sum;
    reg [4:0]           leading_zeros;
    reg [7:0]           sum_exponent;
    reg                 sum_sign;
    reg                 sum_zero_sign;
    reg                 sum_nan;
    reg                 sum_inf;
    reg [TAG_WIDTH-1:0] sum_tag;

    always @(posedge clk_sum) begin
        if (rst) begin
            sum <= 28'd0;
            leading_zeros <= 5'd0;
            sum_exponent <= 8'd0;
            sum_sign <= 1'b0;
            sum_zero_sign <= 1'b0;
            sum_nan <= 1'b0;
            sum_inf <= 1'b0;
            sum_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            sum <= sum_next;
            leading_zeros <= leading_zeros_next;
            sum_exponent <= operand_exponent;
            sum_sign <= sign_next;
            sum_zero_sign <= operand_zero_sign;
            sum_nan <= operand_nan;
            sum_inf <= operand_inf;
            sum_tag <= operand_tag;
        end
    end

    // A sum with three or more leading zeros comes from a subtraction of
    // operands at most one place apart, which is exact, so only the shifter
    // for up to two places feeds the rounding.
    wire        exact = (sum[27:25] == 3'd0);
    wire [27:0] normalized = sum << leading_zeros;
    wire [27:0] rounding_source = sum[27] ? sum : (sum[26] ? {sum[26:0], 1'b0} : {sum[25:0], 2'b00});
    wire        sum_zero = (sum == 28'd0);

    // Round to nearest even
    wire [23:0] significand = rounding_source[27:4];
    wire        round_bit = rounding_source[3];
    wire        sticky_bit = (rounding_source[2:0] != 3'd0);
    wire        round_up = round_bit & (sticky_bit | significand[0]);
    wire [24:0] rounded = {1'b0, significand} + {24'd0, round_up};

    // Biased exponent of a rounded sum, with and without the carry out of
    // rounding, and of an exact one
    wire [1:0] rounding_shift = sum[27] ? 2'd0 : (sum[26] ? 2'd1 : 2'd2);
    wire [9:0] exponent_low = {2'b00, sum_exponent} + 10'd1 - {8'd0, rounding_shift};
    wire [9:0] exponent_high = {2'b00, sum_exponent} + 10'd2 - {8'd0, rounding_shift};
    wire [9:0] exponent_exact = {2'b00, sum_exponent} + 10'd1 - {5'd0, leading_zeros};

    wire overflow_low = ~exponent_low[9] & (exponent_low[8] | (&exponent_low[7:0]));
    wire overflow_high = ~exponent_high[9] & (exponent_high[8] | (&exponent_high[7:0]));
    wire underflow_low = exponent_low[9] | (exponent_low == 10'd0);
    wire underflow_high = exponent_high[9] | (exponent_high == 10'd0);
    wire underflow_exact = exponent_exact[9] | (exponent_exact == 10'd0);

    wire       exponent_step = rounded[24];
    wire [7:0] exponent_field = exact ? exponent_exact[7:0] : (exponent_step ? exponent_high[7:0] : exponent_low[7:0]);
    wire       overflow = ~exact & (exponent_step ? overflow_high : overflow_low);
    wire       underflow = exact ? underflow_exact : (exponent_step ? underflow_high : underflow_low);

    // Special values
    reg [31:0] result_next;

    always @* begin
        if (sum_nan)
            result_next = 32'h7fc00000;
        else if (sum_inf)
            result_next = {sum_sign, 8'hff, 23'd0};
        else if (sum_zero)
            result_next = {sum_zero_sign, 31'd0};
        else if (overflow)
            result_next = {sum_sign, 8'hff, 23'd0};
        else if (underflow)
            result_next = {sum_sign, 31'd0};
        else
            result_next = {sum_sign, exponent_field, exact ? normalized[26:4] : rounded[22:0]};
    end

    // Stage 3: result
    wire clk_result;

    pcg_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (sum_valid | rst),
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
            result_tag <= sum_tag;
        end
    end

    assign out_valid = result_valid;
    assign result = result_value;
    assign out_tag = result_tag;

endmodule
