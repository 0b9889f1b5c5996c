// Landmark buffer: the gather sums t_j and the inverse results u_j of the
// landmarks in flight, eight entries indexed by j mod 8. The gather rows
// accumulate t_j[k] on one adder in list order from -0, with the adder output
// bypassed into its input because at six lanes the same k returns exactly
// every three cycles. Each entry has a ready bit, set when t_j is final and
// again when u_j is written, and cleared by the sequencer when the entry is
// taken for a new landmark and when its inverse issues.
module pcg_landmark_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         row_valid,
    input  wire [15:0]  row_tag,
    input  wire [31:0]  row_sum0,
    input  wire [31:0]  row_sum1,
    input  wire [7:0]   ready_clear,
    input  wire [2:0]   pair_entry,
    output wire [191:0] pair_values,
    input  wire [2:0]   single_entry,
    output wire [95:0]  single_values,
    output reg  [7:0]   ready
);

    localparam [2:0] OP_GATHER = 3'd0;
    localparam [2:0] OP_INVERSE = 3'd1;

    localparam [31:0] NEGATIVE_ZERO = 32'h8000_0000;

    // Row decode
    wire       gather_row = row_valid & (row_tag[15:13] == OP_GATHER);
    wire [1:0] gather_column = row_tag[1:0];
    wire [2:0] gather_entry = row_tag[4:2];
    wire       gather_first = row_tag[5];
    wire       gather_last = row_tag[6];

    // Inverse rows are registered once, because their writes fan out to
    // every entry.
    reg        inverse_row;
    reg [1:0]  inverse_job;
    reg [2:0]  inverse_entry;
    reg        inverse_single;
    reg [31:0] inverse_sum0;
    reg [31:0] inverse_sum1;

    wire inverse_arrival = row_valid & (row_tag[15:13] == OP_INVERSE);

    always @(posedge clk) begin
        if (rst)
            inverse_row <= 1'b0;
        else
            inverse_row <= inverse_arrival;
    end

    wire clk_inverse;

    pcg_clock_gate u_gate_inverse (
        .clk         (clk),
        .enable      (inverse_arrival | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_inverse)
    );

    always @(posedge clk_inverse) begin
        if (rst) begin
            inverse_job <= 2'd0;
            inverse_entry <= 3'd0;
            inverse_single <= 1'b0;
            inverse_sum0 <= 32'd0;
            inverse_sum1 <= 32'd0;
        end else begin
            inverse_job <= row_tag[1:0];
            inverse_entry <= row_tag[4:2];
            inverse_single <= row_tag[5];
            inverse_sum0 <= row_sum0;
            inverse_sum1 <= row_sum1;
        end
    end

    // Accumulator
    wire        sum_valid;
    wire [31:0] sum;
    wire [5:0]  sum_tag;
    wire [1:0]  sum_column = sum_tag[1:0];
    wire [2:0]  sum_entry = sum_tag[4:2];
    wire        sum_last = sum_tag[5];

    reg  [31:0] work [0:2];
    wire [31:0] work_selected = (gather_column == 2'd0) ? work[0] :
                                (gather_column == 2'd1) ? work[1] : work[2];
    wire        bypass = sum_valid & (sum_column == gather_column);
    wire [31:0] accumulate_a = gather_first ? NEGATIVE_ZERO :
                               bypass ? sum : work_selected;

    fp32_add #(
        .TAG_WIDTH (6)
    ) u_add (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (gather_row),
        .a         (accumulate_a),
        .b         (row_sum0),
        .in_tag    ({gather_last, gather_entry, gather_column}),
        .out_valid (sum_valid),
        .result    (sum),
        .out_tag   (sum_tag)
    );

    wire clk_work;

    pcg_clock_gate u_gate_work (
        .clk         (clk),
        .enable      (sum_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_work)
    );

    integer column;

    always @(posedge clk_work) begin
        if (rst) begin
            for (column = 0; column < 3; column = column + 1)
                work[column] <= 32'd0;
        end else begin
            for (column = 0; column < 3; column = column + 1) begin
                if (sum_column == column[1:0])
                    work[column] <= sum;
            end
        end
    end

    // Entry writes
    wire       final_write = sum_valid & sum_last;
    wire       inverse_second = ~inverse_single;
    wire [2:0] inverse_next_entry = {inverse_entry[2:1], 1'b1};

    wire [767:0] values;
    reg  [7:0]   entry_load;
    reg [7:0]  ready_set;

    integer entry;

    always @(*) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            entry_load[entry] = (final_write & (sum_entry == entry[2:0])) |
                                (inverse_row & (inverse_job != 2'd2) & (inverse_entry == entry[2:0])) |
                                (inverse_row & (inverse_job != 2'd0) & inverse_second & (inverse_next_entry == entry[2:0]));
            ready_set[entry] = (final_write & (sum_column == 2'd2) & (sum_entry == entry[2:0])) |
                               (inverse_row & (inverse_job == 2'd1) & (inverse_entry == entry[2:0])) |
                               (inverse_row & (inverse_job == 2'd2) & (inverse_next_entry == entry[2:0]));
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
            wire clk_entry;

            pcg_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (entry_load[slot] | rst),
                .test_enable (scan_en),
                .gated_clk   (clk_entry)
            );

            wire gather_here = final_write & (sum_entry == slot);
            wire inverse_here = inverse_row & (inverse_entry == slot);
            wire inverse_next_here = inverse_row & inverse_second & (inverse_next_entry == slot);

            reg [31:0] value [0:2];

            always @(posedge clk_entry) begin
                if (rst) begin
                    value[0] <= 32'd0;
                    value[1] <= 32'd0;
                    value[2] <= 32'd0;
                end else begin
                    if (gather_here) begin
                        if (sum_column == 2'd0)
                            value[0] <= sum;
                        if (sum_column == 2'd1)
                            value[1] <= sum;
                        if (sum_column == 2'd2)
                            value[2] <= sum;
                    end
                    if (inverse_here & (inverse_job == 2'd0)) begin
                        value[0] <= inverse_sum0;
                        value[1] <= inverse_sum1;
                    end
                    if (inverse_here & (inverse_job == 2'd1))
                        value[2] <= inverse_sum0;
                    if (inverse_next_here & (inverse_job == 2'd1))
                        value[0] <= inverse_sum1;
                    if (inverse_next_here & (inverse_job == 2'd2)) begin
                        value[1] <= inverse_sum0;
                        value[2] <= inverse_sum1;
                    end
                end
            end

            assign values[96 * slot +: 96] = {value[2], value[1], value[0]};
        end
    endgenerate

    // Ready bits
    always @(posedge clk) begin
        if (rst)
            ready <= 8'd0;
        else
            ready <= (ready & ~ready_clear) | ready_set;
    end

    // Read ports
    wire [2:0] pair_next = {pair_entry[2:1], 1'b1};

    assign pair_values = {values[96 * pair_next +: 96], values[96 * pair_entry +: 96]};
    assign single_values = values[96 * single_entry +: 96];

    // A ready bit is never set and cleared in one cycle
    assert property (@(posedge clk) rst || ((ready_set & ready_clear) == 8'd0));

    // An entry with its ready bit set is final for its readers, so nothing
    // writes it until the sequencer clears the bit for a new owner.
    assert property (@(posedge clk) rst || ((entry_load & ready) == 8'd0));

endmodule
