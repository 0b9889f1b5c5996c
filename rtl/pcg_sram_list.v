// Observation list memory, 256 words of 32 bits
module pcg_sram_list (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
