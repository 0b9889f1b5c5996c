// Result port on the east edge. The output register and a skid register form
// a two-entry buffer, so beat_ready can come from a register and res_valid
// never waits on res_ready. A beat that arrives while the output is held goes
// to the skid register, and beat_ready drops until the skid register drains.
module pcg_result_port (
    input  wire         clk,
    input  wire         rst,
    input  wire         reset_first,
    input  wire         scan_en,

    input  wire         beat_valid,
    output reg          beat_ready,
    input  wire [255:0] beat_data,
    input  wire         beat_last,

    output reg          res_valid,
    input  wire         res_ready,
    output reg  [255:0] res_data,
    output reg          res_last,

    output wire         window_done
);

    localparam [7:0] TYPE_STATUS = 8'h02;

    // Handshakes
    reg skid_valid;

    wire take = beat_valid & beat_ready;
    wire output_free = ~res_valid | res_ready;
    wire load_output = output_free & (skid_valid | take);
    wire load_skid = take & ~output_free;
    wire skid_valid_next = skid_valid ? ~output_free : load_skid;

    // res_valid is cleared one edge ahead of the rest of the port
    always @(posedge clk) begin
        if (reset_first | rst)
            res_valid <= 1'b0;
        else
            res_valid <= ~output_free | skid_valid | take;
    end

    always @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
            beat_ready <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            beat_ready <= ~skid_valid_next;
        end
    end

    // Skid register
    wire clk_skid;

    pcg_clock_gate u_gate_skid (
        .clk         (clk),
        .enable      (load_skid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_skid)
    );

    reg [255:0] skid_data;
    reg         skid_last;
    reg         skid_status;

    always @(posedge clk_skid) begin
        if (rst) begin
            skid_data <= 256'd0;
            skid_last <= 1'b0;
            skid_status <= 1'b0;
        end else begin
            skid_data <= beat_data;
            skid_last <= beat_last;
            skid_status <= (beat_data[255:248] == TYPE_STATUS);
        end
    end

    // Output register
    wire clk_output;

    pcg_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (load_output | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_output)
    );

    reg res_status;

    always @(posedge clk_output) begin
        if (rst) begin
            res_data <= 256'd0;
            res_last <= 1'b0;
            res_status <= 1'b0;
        end else if (skid_valid) begin
            res_data <= skid_data;
            res_last <= skid_last;
            res_status <= skid_status;
        end else begin
            res_data <= beat_data;
            res_last <= beat_last;
            res_status <= (beat_data[255:248] == TYPE_STATUS);
        end
    end

    // The status beat leaves on this edge
    assign window_done = res_valid & res_ready & res_status;

endmodule
