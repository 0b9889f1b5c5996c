// Simulation model of the kit's 64 x 256-bit SRAM macro. A write replaces the
// word, and read data holds until the next read.
module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] memory [0:63];

    integer index;

    // Contents start at zero
    initial begin
        for (index = 0; index < 64; index = index + 1)
            memory[index] = {256{1'b0}};
        rd_out = {256{1'b0}};
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else
                rd_out <= memory[addr_in];
        end
    end

endmodule
