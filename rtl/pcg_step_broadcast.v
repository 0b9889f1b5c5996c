// Broadcast register stage for a step size on its way to the lanes and the
// vector unit
module pcg_step_broadcast (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_beta,
    input  wire [31:0] in_value,
    output reg         out_valid,
    output reg         out_beta,
    output reg  [31:0] out_value
);

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    wire clk_value;

    pcg_clock_gate u_gate_value (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_value)
    );

    always @(posedge clk_value) begin
        if (rst) begin
            out_beta <= 1'b0;
            out_value <= 32'd0;
        end else begin
            out_beta <= in_beta;
            out_value <= in_value;
        end
    end

endmodule
