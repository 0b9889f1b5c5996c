// Camera block memory, 64 words of 256 bits
module pcg_sram_camera (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    // Macro clock, only in cycles that access the macro. The gate stays shut in scan
    // shift, so a shift leaves the contents alone.
    wire clk_macro;

    pcg_clock_gate u_gate_macro (
        .clk         (clk),
        .enable      (ce & ~scan_en),
        .test_enable (1'b0),
        .gated_clk   (clk_macro)
    );

    fakeram7_64x256 u_macro (
        .clk     (clk_macro),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
