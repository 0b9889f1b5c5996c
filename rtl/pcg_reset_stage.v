// Local reset stage, one register on the free clock
module pcg_reset_stage (
    input  wire clk,
    input  wire reset_in,
    output reg  reset_out
);

    always @(posedge clk)
        reset_out <= reset_in;

endmodule
