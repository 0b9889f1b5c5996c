// Output side of the row buffer. Products leave the multipliers in issue
// order, each tagged with its slot and whether it belongs to the second job of
// its issue cycle. Slots of the job that is still open collect in a holding
// register, and the job is released whole in the cycle after its last product
// arrives, together with the kind and tag that the packer sent along.
module pcg_lane_assembler #(
    parameter LANES = 6,
    parameter TAG_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire [LANES-1:0]     lane_valid,
    input  wire [32*LANES-1:0]  lane_product,
    input  wire [4*LANES-1:0]   lane_tag,
    input  wire                 done_valid,
    input  wire [1:0]           done_kind,
    input  wire [TAG_WIDTH-1:0] done_tag,
    output wire                 job_valid,
    output wire [1:0]           job_kind,
    output wire [TAG_WIDTH-1:0] job_tag,
    output wire [191:0]         job_product,
    output wire                 busy
);

    // The kind and tag wait for the job's last product, which is in the
    // multiplier pipeline for exactly its latency.
    localparam MULTIPLY_LATENCY = 3;

    reg  [MULTIPLY_LATENCY:1]   info_valid;
    wire [MULTIPLY_LATENCY-1:0] info_present = {info_valid[MULTIPLY_LATENCY-1:1], done_valid};
    wire [1:0]                  info_kind;
    wire [TAG_WIDTH-1:0]        info_tag;

    always @(posedge clk) begin
        if (rst)
            info_valid <= {MULTIPLY_LATENCY{1'b0}};
        else
            info_valid <= info_present;
    end

    pcg_delay_line #(
        .WIDTH (TAG_WIDTH + 2),
        .DEPTH (MULTIPLY_LATENCY)
    ) u_delay_info (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (info_present),
        .data_in  ({done_tag, done_kind}),
        .data_out ({info_tag, info_kind})
    );

    wire complete = info_valid[MULTIPLY_LATENCY];

    // Slot steering
    wire [5:0]  closing_arrives;
    wire [5:0]  open_arrives;
    wire [31:0] slot_product [0:5];
    wire [31:0] held_product [0:5];

    genvar slot;
    genvar lane;
    generate
        for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot
            wire [LANES-1:0] match;
            wire [LANES-1:0] second;
            reg  [31:0]      product;
            integer          index;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_match
                if (LANES == 6) begin : g_fixed
                    assign match[lane] = (lane == slot) & lane_valid[lane];
                    assign second[lane] = 1'b0;
                end else begin : g_tagged
                    assign match[lane] = lane_valid[lane] & (lane_tag[4*lane +: 3] == slot);
                    assign second[lane] = lane_tag[4*lane+3];
                end
            end

            always @* begin
                product = 32'd0;
                for (index = 0; index < LANES; index = index + 1)
                    product = product | ({32{match[index]}} & lane_product[32*index +: 32]);
            end

            // First-job products close the job in the cycle it completes, and
            // every other product waits in the holding register.
            assign closing_arrives[slot] = complete & |(match & ~second);
            assign open_arrives[slot] = |(match & (second | {LANES{~complete}}));
            assign slot_product[slot] = product;
        end
    endgenerate

    // Holding register for the open job
    generate
        if (LANES < 6) begin : g_hold
            for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot
                wire clk_hold;

                pcg_clock_gate u_gate_hold (
                    .clk         (clk),
                    .enable      (open_arrives[slot] | rst),
                    .test_enable (scan_en),
                    .gated_clk   (clk_hold)
                );

                reg [31:0] product;

                always @(posedge clk_hold) begin
                    if (rst)
                        product <= 32'd0;
                    else
                        product <= slot_product[slot];
                end

                assign held_product[slot] = product;
            end
        end else begin : g_direct
            for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot
                assign held_product[slot] = 32'd0;
            end
        end
    endgenerate

    // Released job
    wire clk_job;

    pcg_clock_gate u_gate_job (
        .clk         (clk),
        .enable      (complete | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_job)
    );

    reg                 released_valid;
    reg [1:0]           released_kind;
    reg [TAG_WIDTH-1:0] released_tag;
    reg [191:0]         released_product;
    integer             position;

    always @(posedge clk) begin
        if (rst)
            released_valid <= 1'b0;
        else
            released_valid <= complete;
    end

    always @(posedge clk_job) begin
        if (rst) begin
            released_kind <= 2'd0;
            released_tag <= {TAG_WIDTH{1'b0}};
            released_product <= 192'd0;
        end else begin
            released_kind <= info_kind;
            released_tag <= info_tag;
            for (position = 0; position < 6; position = position + 1) begin
                if (LANES == 6 || closing_arrives[position])
                    released_product[32*position +: 32] <= slot_product[position];
                else
                    released_product[32*position +: 32] <= held_product[position];
            end
        end
    end

    assign job_valid = released_valid;
    assign job_kind = released_kind;
    assign job_tag = released_tag;
    assign job_product = released_product;
    assign busy = |info_valid | released_valid;

endmodule
