// Coupling memory, one 256-bit part of a triad, with its field register.
// The 768-bit triad word holds four 192-bit observation columns, and a column
// can straddle two parts. In the cycle after a read, the field register takes
// the bits of the requested column that lie in this part, moved down to bit 0
// with zeros above, and the triad merge outside joins the three fields.
module pcg_sram_coupling #(
    parameter PART = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    input  wire [1:0]   slot,
    output wire [191:0] field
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

    // Macro
    wire [255:0] read_data;

    fakeram7_256x256 u_macro (
        .clk     (clk_macro),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

    // Read in flight
    wire read = ce & ~we;
    reg  read_pending;

    always @(posedge clk) begin
        if (rst)
            read_pending <= 1'b0;
        else
            read_pending <= read;
    end

    wire clk_slot;

    pcg_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (read | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_slot)
    );

    reg [1:0] read_slot;

    always @(posedge clk_slot) begin
        if (rst)
            read_slot <= 2'd0;
        else
            read_slot <= slot;
    end

    // Field register
    wire clk_field;

    pcg_clock_gate u_gate_field (
        .clk         (clk),
        .enable      (read_pending | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_field)
    );

    // Field select: the column of slot h is T[192h+191:192h], and this part
    // holds T[256*PART+255:256*PART]. Part 1 never holds more than 128 bits of
    // a column, so its upper 64 field bits are wired to zero, not registered.
    generate
        if (PART == 0) begin : g_part_0
            reg [191:0] field_next;
            reg [191:0] field_bits;

            always @* begin
                case (read_slot)
                    2'd0:    field_next = read_data[191:0];
                    2'd1:    field_next = {128'd0, read_data[255:192]};
                    default: field_next = 192'd0;
                endcase
            end

            always @(posedge clk_field) begin
                if (rst)
                    field_bits <= 192'd0;
                else
                    field_bits <= field_next;
            end

            assign field = field_bits;
        end else if (PART == 1) begin : g_part_1
            reg [127:0] field_next;
            reg [127:0] field_bits;

            always @* begin
                case (read_slot)
                    2'd1:    field_next = read_data[127:0];
                    2'd2:    field_next = read_data[255:128];
                    default: field_next = 128'd0;
                endcase
            end

            always @(posedge clk_field) begin
                if (rst)
                    field_bits <= 128'd0;
                else
                    field_bits <= field_next;
            end

            assign field = {64'd0, field_bits};
        end else begin : g_part_2
            reg [191:0] field_next;
            reg [191:0] field_bits;

            always @* begin
                case (read_slot)
                    2'd2:    field_next = {128'd0, read_data[63:0]};
                    2'd3:    field_next = read_data[255:64];
                    default: field_next = 192'd0;
                endcase
            end

            always @(posedge clk_field) begin
                if (rst)
                    field_bits <= 192'd0;
                else
                    field_bits <= field_next;
            end

            assign field = field_bits;
        end
    endgenerate

endmodule
