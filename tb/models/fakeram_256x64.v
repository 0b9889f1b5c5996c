// Simulation model of the kit's 256 x 64-bit SRAM macro. A write replaces the
// word, and read data holds until the next read.
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];

    integer index;

    // Contents start at zero
    initial begin
        for (index = 0; index < 256; index = index + 1)
            memory[index] = {64{1'b0}};
        rd_out = {64{1'b0}};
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
