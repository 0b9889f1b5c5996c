// Fixed adder tree for row jobs. A ROW6 job forms ((p0+p1)+(p2+p3))+(p4+p5)
// and a ROW3 job forms (p0+p1)+p2 and (p3+p4)+p5 with the same adders. Every
// level takes exactly one adder latency, and ROW3 sums wait through level 3 in
// delay registers, so both kinds leave after the same number of cycles and
// in the order they came in. The stage bits below follow each job through
// the tree and steer the operands and the delay registers.
module pcg_reduction_tree #(
    parameter TAG_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 in_valid,
    input  wire                 in_row3,
    input  wire [TAG_WIDTH-1:0] in_tag,
    input  wire [191:0]         in_product,
    output wire                 out_valid,
    output wire                 out_row3,
    output wire [TAG_WIDTH-1:0] out_tag,
    output wire [31:0]          out_sum0,
    output wire [31:0]          out_sum1,
    output wire                 busy
);

    localparam ADD_LATENCY = 3;
    localparam DEPTH = 3 * ADD_LATENCY;
    localparam LEVEL2 = ADD_LATENCY;
    localparam LEVEL3 = 2 * ADD_LATENCY;

    // Stage bits
    reg  [DEPTH:1] stage_valid;
    reg  [DEPTH:1] stage_row3;
    wire [DEPTH:0] row_at = {stage_valid, in_valid};
    wire [DEPTH:0] row3_at = {stage_row3, in_valid & in_row3};
    wire [DEPTH:0] row6_at = row_at & ~row3_at;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= {DEPTH{1'b0}};
            stage_row3 <= {DEPTH{1'b0}};
        end else begin
            stage_valid <= row_at[DEPTH-1:0];
            stage_row3 <= row3_at[DEPTH-1:0];
        end
    end

    wire [31:0] p0 = in_product[31:0];
    wire [31:0] p1 = in_product[63:32];
    wire [31:0] p2 = in_product[95:64];
    wire [31:0] p3 = in_product[127:96];
    wire [31:0] p4 = in_product[159:128];
    wire [31:0] p5 = in_product[191:160];

    // Level 1
    wire [31:0] sum_01;
    wire [31:0] sum_23;
    wire [31:0] sum_right;

    fp32_add u_level1_0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (row_at[0]),
        .a         (p0),
        .b         (p1),
        .in_tag    (1'b0),
        .out_valid (),
        .result    (sum_01),
        .out_tag   ()
    );

    fp32_add u_level1_1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (row6_at[0]),
        .a         (p2),
        .b         (p3),
        .in_tag    (1'b0),
        .out_valid (),
        .result    (sum_23),
        .out_tag   ()
    );

    fp32_add u_level1_2 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (row_at[0]),
        .a         (in_row3 ? p3 : p4),
        .b         (in_row3 ? p4 : p5),
        .in_tag    (1'b0),
        .out_valid (),
        .result    (sum_right),
        .out_tag   ()
    );

    wire [63:0] late_25;

    pcg_delay_line #(
        .WIDTH (64),
        .DEPTH (ADD_LATENCY)
    ) u_delay_25 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (row3_at[LEVEL2-1:0]),
        .data_in  ({p5, p2}),
        .data_out (late_25)
    );

    // Level 2
    wire [31:0] sum_left;
    wire [31:0] sum_345;

    fp32_add u_level2_0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (row_at[LEVEL2]),
        .a         (sum_01),
        .b         (row3_at[LEVEL2] ? late_25[31:0] : sum_23),
        .in_tag    (1'b0),
        .out_valid (),
        .result    (sum_left),
        .out_tag   ()
    );

    fp32_add u_level2_1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (row3_at[LEVEL2]),
        .a         (sum_right),
        .b         (late_25[63:32]),
        .in_tag    (1'b0),
        .out_valid (),
        .result    (sum_345),
        .out_tag   ()
    );

    wire [31:0] late_45;

    pcg_delay_line #(
        .WIDTH (32),
        .DEPTH (ADD_LATENCY)
    ) u_delay_45 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (row6_at[LEVEL3-1:LEVEL2]),
        .data_in  (sum_right),
        .data_out (late_45)
    );

    // Level 3
    wire [31:0] sum_all;

    fp32_add u_level3 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (row6_at[LEVEL3]),
        .a         (sum_left),
        .b         (late_45),
        .in_tag    (1'b0),
        .out_valid (),
        .result    (sum_all),
        .out_tag   ()
    );

    wire [63:0] late_sums;

    pcg_delay_line #(
        .WIDTH (64),
        .DEPTH (ADD_LATENCY)
    ) u_delay_sums (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (row3_at[DEPTH-1:LEVEL3]),
        .data_in  ({sum_345, sum_left}),
        .data_out (late_sums)
    );

    // Tags
    pcg_delay_line #(
        .WIDTH (TAG_WIDTH),
        .DEPTH (DEPTH)
    ) u_delay_tag (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (row_at[DEPTH-1:0]),
        .data_in  (in_tag),
        .data_out (out_tag)
    );

    assign out_valid = stage_valid[DEPTH];
    assign out_row3 = stage_row3[DEPTH];
    assign out_sum0 = stage_row3[DEPTH] ? late_sums[31:0] : sum_all;
    assign out_sum1 = late_sums[63:32];
    assign busy = |stage_valid;

endmodule
