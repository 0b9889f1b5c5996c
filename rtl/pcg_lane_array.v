// Lane array: LANES binary32 multipliers between the two halves of the row
// buffer, followed by the adder tree for row jobs. The packer issues LANES
// products a cycle across job boundaries and the assembler rebuilds whole
// jobs, which leave from there if they are ELEM jobs and from the tree if not.
// A job that finds the array empty leaves on elem_valid 4 + ceil(6 / LANES)
// cycles after its transfer, or on row_valid 9 cycles later than that. This
// gives 5 and 14 cycles at LANES 6, and 7 and 16 cycles at LANES 2.
module pcg_lane_array #(
    parameter LANES = 6,
    parameter TAG_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 job_valid,
    output wire                 job_ready,
    input  wire [1:0]           job_kind,
    input  wire [191:0]         job_a,
    input  wire [191:0]         job_b,
    input  wire [TAG_WIDTH-1:0] job_tag,
    output wire                 row_valid,
    output wire                 row_kind,
    output wire [TAG_WIDTH-1:0] row_tag,
    output wire [31:0]          row_sum0,
    output wire [31:0]          row_sum1,
    output wire                 elem_valid,
    output wire [TAG_WIDTH-1:0] elem_tag,
    output wire [191:0]         elem_product,
    output wire                 idle
);

    // Packer
    wire [LANES-1:0]     issue_valid;
    wire [32*LANES-1:0]  issue_a;
    wire [32*LANES-1:0]  issue_b;
    wire [4*LANES-1:0]   issue_tag;
    wire                 done_valid;
    wire [1:0]           done_kind;
    wire [TAG_WIDTH-1:0] done_tag;
    wire                 packer_busy;

    pcg_lane_packer #(
        .LANES     (LANES),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_packer (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .job_valid  (job_valid),
        .job_ready  (job_ready),
        .job_kind   (job_kind),
        .job_a      (job_a),
        .job_b      (job_b),
        .job_tag    (job_tag),
        .lane_valid (issue_valid),
        .lane_a     (issue_a),
        .lane_b     (issue_b),
        .lane_tag   (issue_tag),
        .done_valid (done_valid),
        .done_kind  (done_kind),
        .done_tag   (done_tag),
        .busy       (packer_busy)
    );

    // Multipliers
    wire [LANES-1:0]    product_valid;
    wire [32*LANES-1:0] product;
    wire [4*LANES-1:0]  product_tag;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            fp32_mul #(
                .TAG_WIDTH (4)
            ) u_multiply (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .in_valid  (issue_valid[lane]),
                .a         (issue_a[32*lane +: 32]),
                .b         (issue_b[32*lane +: 32]),
                .in_tag    (issue_tag[4*lane +: 4]),
                .out_valid (product_valid[lane]),
                .result    (product[32*lane +: 32]),
                .out_tag   (product_tag[4*lane +: 4])
            );
        end
    endgenerate

    // Assembler
    wire                 assembled_valid;
    wire [1:0]           assembled_kind;
    wire [TAG_WIDTH-1:0] assembled_tag;
    wire [191:0]         assembled_product;
    wire                 assembler_busy;

    pcg_lane_assembler #(
        .LANES     (LANES),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_assembler (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .lane_valid   (product_valid),
        .lane_product (product),
        .lane_tag     (product_tag),
        .done_valid   (done_valid),
        .done_kind    (done_kind),
        .done_tag     (done_tag),
        .job_valid    (assembled_valid),
        .job_kind     (assembled_kind),
        .job_tag      (assembled_tag),
        .job_product  (assembled_product),
        .busy         (assembler_busy)
    );

    // Kind 2 is ELEM, and kind 3 is not used
    assign elem_valid = assembled_valid & assembled_kind[1];
    assign elem_tag = assembled_tag;
    assign elem_product = assembled_product;

    // Reduction tree
    wire tree_busy;

    pcg_reduction_tree #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_tree (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_valid   (assembled_valid & ~assembled_kind[1]),
        .in_row3    (assembled_kind[0]),
        .in_tag     (assembled_tag),
        .in_product (assembled_product),
        .out_valid  (row_valid),
        .out_row3   (row_kind),
        .out_tag    (row_tag),
        .out_sum0   (row_sum0),
        .out_sum1   (row_sum1),
        .busy       (tree_busy)
    );

    assign idle = ~packer_busy & ~assembler_busy & ~tree_busy;

endmodule
