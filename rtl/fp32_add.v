// Binary32 adder with flush to zero and round to nearest even, three stages.
// The first stage only registers the operands, because they arrive late in
// the cycle. The second orders the operands by magnitude, aligns the smaller
// significand with guard, round and sticky bits and adds or subtracts. The
// third normalizes by a leading-zero count, rounds and packs the result.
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

    wire nan_next = a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
    wire inf_next = a_inf | b_inf;

    // Subnormal operands lose their fraction here, which flushes them to zero.
    wire [23:0] a_significand = a_zero ? 24'd0 : {1'b1, operand_a[22:0]};
    wire [23:0] b_significand = b_zero ? 24'd0 : {1'b1, operand_b[22:0]};

    // Order by magnitude
    wire       a_larger = (operand_a[30:0] >= operand_b[30:0]);
    wire [7:0] difference_ab = a_exponent - b_exponent;
    wire [7:0] difference_ba = b_exponent - a_exponent;
    wire [7:0] exponent_difference = a_larger ? difference_ab : difference_ba;

    wire [7:0]  larger_exponent_next = a_larger ? a_exponent : b_exponent;
    wire [23:0] larger_significand = a_larger ? a_significand : b_significand;
    wire [23:0] smaller_significand = a_larger ? b_significand : a_significand;
    wire        larger_sign = a_larger ? a_sign : b_sign;
    wire        subtract = a_sign ^ b_sign;

    // Alignment with guard, round and sticky bits
    wire [4:0]  shift_amount = (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];
    wire [53:0] aligned_wide = {smaller_significand, 30'd0} >> shift_amount;
    wire [26:0] aligned = {aligned_wide[53:28], aligned_wide[27] | (aligned_wide[26:0] != 27'd0)};

    // Add or subtract, the larger magnitude first
    wire [27:0] larger_extended = {1'b0, larger_significand, 3'b000};
    wire [27:0] sum_next = subtract ? larger_extended - {1'b0, aligned} : larger_extended + {1'b0, aligned};

    // An exact zero sum is negative only for (-0) + (-0).
    wire sign_next = inf_next ? (a_inf ? a_sign : b_sign) : larger_sign;
    wire zero_sign_next = a_sign & b_sign;

    // Stage 2: sum
    wire clk_sum;

    pcg_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (operand_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_sum)
    );

    reg [27:0]          sum;
    reg [7:0]           larger_exponent;
    reg                 sum_sign;
    reg                 zero_sign;
    reg                 sum_nan;
    reg                 sum_inf;
    reg [TAG_WIDTH-1:0] sum_tag;

    always @(posedge clk_sum) begin
        if (rst) begin
            sum <= 28'd0;
            larger_exponent <= 8'd0;
            sum_sign <= 1'b0;
            zero_sign <= 1'b0;
            sum_nan <= 1'b0;
            sum_inf <= 1'b0;
            sum_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            sum <= sum_next;
            larger_exponent <= larger_exponent_next;
            sum_sign <= sign_next;
            zero_sign <= zero_sign_next;
            sum_nan <= nan_next;
            sum_inf <= inf_next;
            sum_tag <= operand_tag;
        end
    end

    // Leading zeros
    reg [4:0] leading_zeros;
    integer   index;

    always @* begin
        leading_zeros = 5'd28;
        for (index = 0; index < 28; index = index + 1) begin
            if (sum[index])
                leading_zeros = 5'd27 - index[4:0];
        end
    end

    // Normalization
    wire [27:0] normalized = sum << leading_zeros;
    wire [23:0] significand = normalized[27:4];
    wire        round_bit = normalized[3];
    wire        sticky_bit = (normalized[2:0] != 3'd0);
    wire        sum_zero = (sum == 28'd0);

    // Round to nearest even
    wire        round_up = round_bit & (sticky_bit | significand[0]);
    wire [24:0] rounded = {1'b0, significand} + {24'd0, round_up};

    // Biased exponent, with and without the carry out of rounding
    wire [9:0] exponent_low = {2'b00, larger_exponent} + 10'd1 - {5'd0, leading_zeros};
    wire [9:0] exponent_high = {2'b00, larger_exponent} + 10'd2 - {5'd0, leading_zeros};

    wire overflow_low = ~exponent_low[9] & (exponent_low[8] | (&exponent_low[7:0]));
    wire overflow_high = ~exponent_high[9] & (exponent_high[8] | (&exponent_high[7:0]));
    wire underflow_low = exponent_low[9] | (exponent_low == 10'd0);
    wire underflow_high = exponent_high[9] | (exponent_high == 10'd0);

    wire       exponent_step = rounded[24];
    wire [7:0] exponent_field = exponent_step ? exponent_high[7:0] : exponent_low[7:0];
    wire       overflow = exponent_step ? overflow_high : overflow_low;
    wire       underflow = exponent_step ? underflow_high : underflow_low;

    // Special values
    reg [31:0] result_next;

    always @* begin
        if (sum_nan)
            result_next = 32'h7fc00000;
        else if (sum_inf)
            result_next = {sum_sign, 8'hff, 23'd0};
        else if (sum_zero)
            result_next = {zero_sign, 31'd0};
        else if (overflow)
            result_next = {sum_sign, 8'hff, 23'd0};
        else if (underflow)
            result_next = {sum_sign, 31'd0};
        else
            result_next = {sum_sign, exponent_field, rounded[22:0]};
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
