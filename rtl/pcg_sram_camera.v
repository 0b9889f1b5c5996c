// Camera block memory, 64 words of 256 bits
module pcg_sram_camera (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
