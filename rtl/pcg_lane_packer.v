// Input side of the row buffer. It holds up to two jobs and hands the next
// LANES products of the job stream to the lanes in every cycle, so a job can
// start in the lanes that the previous job left free. A job leaves the packer
// in the cycle its last product is issued, and its kind and tag are then sent
// on to the assembler.
module pcg_lane_packer #(
    parameter LANES = 6,
    parameter TAG_WIDTH = 16
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
    input  wire                   job_valid,
    output wire                   job_ready,
    input  wire [1:0]             job_kind,
    input  wire [191:0]           job_a,
    input  wire [191:0]           job_b,
    input  wire [TAG_WIDTH-1:0]   job_tag,
    output wire [LANES-1:0]       lane_valid,
    output wire [32*LANES-1:0]    lane_a,
    output wire [32*LANES-1:0]    lane_b,
    output wire [4*LANES-1:0]     lane_tag,
    output wire                   done_valid,
    output wire [1:0]             done_kind,
    output wire [TAG_WIDTH-1:0]   done_tag,
    output wire                   busy
);

    localparam [3:0] LANE_COUNT = LANES[3:0];

    wire accept = job_valid & job_ready;

    // Buffer state
    reg        first_valid;
    wire       second_valid;
    wire [2:0] pointer;
    wire       first_done;

    assign job_ready = ~second_valid | first_done;

    // First job
    wire load_first = (~first_valid | first_done) & (second_valid | accept);
    wire clk_first;

    pcg_clock_gate u_gate_first (
        .clk         (clk),
        .enable      (load_first | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_first)
    );

    reg [1:0]           first_kind;
    reg [191:0]         first_a;
    reg [191:0]         first_b;
    reg [TAG_WIDTH-1:0] first_tag;
    wire [1:0]           second_kind;
    wire [191:0]         second_a;
    wire [191:0]         second_b;
    wire [TAG_WIDTH-1:0] second_tag;

    always @(posedge clk_first) begin
        if (rst) begin
            first_kind <= 2'd0;
            first_a <= 192'd0;
            first_b <= 192'd0;
            first_tag <= {TAG_WIDTH{1'b0}};
        end else if (second_valid) begin
            first_kind <= second_kind;
            first_a <= second_a;
            first_b <= second_b;
            first_tag <= second_tag;
        end else begin
            first_kind <= job_kind;
            first_a <= job_a;
            first_b <= job_b;
            first_tag <= job_tag;
        end
    end

    always @(posedge clk) begin
        if (rst)
            first_valid <= 1'b0;
        else
            first_valid <= second_valid | accept | (first_valid & ~first_done);
    end

    generate
        if (LANES < 6) begin : g_second
            // Second job and issue pointer
            wire load_second = accept & first_valid & (second_valid | ~first_done);
            wire clk_second;

            pcg_clock_gate u_gate_second (
                .clk         (clk),
                .enable      (load_second | rst),
                .test_enable (scan_en),
                .gated_clk   (clk_second)
            );

            reg [1:0]           kind;
            reg [191:0]         a;
            reg [191:0]         b;
            reg [TAG_WIDTH-1:0] tag;

            always @(posedge clk_second) begin
                if (rst) begin
                    kind <= 2'd0;
                    a <= 192'd0;
                    b <= 192'd0;
                    tag <= {TAG_WIDTH{1'b0}};
                end else begin
                    kind <= job_kind;
                    a <= job_a;
                    b <= job_b;
                    tag <= job_tag;
                end
            end

            reg        valid;
            reg  [2:0] position;
            wire [3:0] position_next = {1'b0, position} + LANE_COUNT;

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 1'b0;
                    position <= 3'd0;
                end else begin
                    valid <= second_valid ? (~first_done | accept) : (first_valid & ~first_done & accept);
                    if (!first_valid)
                        position <= 3'd0;
                    else if (!first_done)
                        position <= position_next[2:0];
                    else if (second_valid)
                        position <= position_next[2:0] - 3'd6;
                    else
                        position <= 3'd0;
                end
            end

            assign second_valid = valid;
            assign second_kind = kind;
            assign second_a = a;
            assign second_b = b;
            assign second_tag = tag;
            assign pointer = position;
            assign first_done = first_valid & (position_next >= 4'd6);
        end else begin : g_single
            // Every job fills all six lanes, so it leaves in the cycle after it arrives
            assign second_valid = 1'b0;
            assign second_kind = 2'd0;
            assign second_a = 192'd0;
            assign second_b = 192'd0;
            assign second_tag = {TAG_WIDTH{1'b0}};
            assign pointer = 3'd0;
            assign first_done = first_valid;
        end
    endgenerate

    // Lane operand selection. The lane tag holds the slot in bits 2:0 and
    // flags a product of the second job in bit 3.
    genvar lane;
    genvar start;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [31:0] candidate_a [0:5];
            wire [31:0] candidate_b [0:5];
            wire [3:0]  candidate_tag [0:5];

            for (start = 0; start < 6; start = start + 1) begin : g_start
                if (start + lane < 6) begin : g_from_first
                    assign candidate_a[start] = first_a[32*(start+lane) +: 32];
                    assign candidate_b[start] = first_b[32*(start+lane) +: 32];
                    assign candidate_tag[start] = start + lane;
                end else begin : g_from_second
                    assign candidate_a[start] = second_a[32*(start+lane-6) +: 32];
                    assign candidate_b[start] = second_b[32*(start+lane-6) +: 32];
                    assign candidate_tag[start] = 8 + start + lane - 6;
                end
            end

            wire wraps = ({1'b0, pointer} + lane) >= 4'd6;

            assign lane_valid[lane] = first_valid & (~wraps | second_valid);
            assign lane_a[32*lane +: 32] = candidate_a[pointer];
            assign lane_b[32*lane +: 32] = candidate_b[pointer];
            assign lane_tag[4*lane +: 4] = candidate_tag[pointer];
        end
    endgenerate

    assign done_valid = first_done;
    assign done_kind = first_kind;
    assign done_tag = first_tag;
    assign busy = first_valid;

endmodule
