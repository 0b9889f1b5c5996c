// Gated delay line, stage n loads when load[n-1] is high
module pcg_delay_line #(
    parameter WIDTH = 32,
    parameter DEPTH = 3
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,
    input  wire [DEPTH-1:0] load,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    wire [WIDTH-1:0] data [0:DEPTH];

    assign data[0] = data_in;

    genvar stage;
    generate
        for (stage = 1; stage <= DEPTH; stage = stage + 1) begin : g_stage
            wire clk_stage;

            pcg_clock_gate u_gate (
                .clk         (clk),
                .enable      (load[stage-1] | rst),
                .test_enable (scan_en),
                .gated_clk   (clk_stage)
            );

            reg [WIDTH-1:0] value;

            always @(posedge clk_stage) begin
                if (rst)
                    value <= {WIDTH{1'b0}};
                else
                    value <= data[stage-1];
            end

            assign data[stage] = value;
        end
    endgenerate

    assign data_out = data[DEPTH];

endmodule
