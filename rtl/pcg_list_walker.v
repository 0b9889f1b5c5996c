// Observation-list walker: follows the list from entry 0 and keeps up to two
// list words queued ahead, so that the sequencer sees the next entry's camera
// and last-of-landmark flag without waiting for the memory.
module pcg_list_walker (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        restart,
    output wire        read_request,
    input  wire        read_grant,
    output reg  [7:0]  read_address,
    input  wire        read_return,
    input  wire [31:0] read_data,
    input  wire        advance,
    output wire        entry_valid,
    output wire [4:0]  entry_camera,
    output wire        entry_last,
    output reg  [9:0]  observation
);

    reg [31:0] word_head;
    reg [31:0] word_tail;
    reg [1:0]  word_count;
    reg [1:0]  in_flight;

    wire pop = advance & (observation[1:0] == 2'd3);
    wire push = read_return;

    assign read_request = ((word_count + in_flight) < 3'd2) & ~restart;
    assign entry_valid = (word_count != 2'd0);

    wire [7:0] entry = word_head[8 * observation[1:0] +: 8];

    assign entry_camera = entry[4:0];
    assign entry_last = entry[7];

    // Queue state
    always @(posedge clk) begin
        if (rst | restart) begin
            word_count <= 2'd0;
            in_flight <= 2'd0;
            observation <= 10'd0;
            read_address <= 8'd0;
        end else begin
            word_count <= word_count + {1'b0, push} - {1'b0, pop};
            in_flight <= in_flight + {1'b0, read_grant} - {1'b0, push};
            if (advance)
                observation <= observation + 10'd1;
            if (read_grant)
                read_address <= read_address + 8'd1;
        end
    end

    // Queue words
    wire clk_words;

    pcg_clock_gate u_gate_words (
        .clk         (clk),
        .enable      (push | pop | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_words)
    );

    // A returning word goes to the head when the queue is empty or the head
    // is popped in the same cycle with no tail behind it.
    always @(posedge clk_words) begin
        if (rst) begin
            word_head <= 32'd0;
            word_tail <= 32'd0;
        end else begin
            if (pop) begin
                if (word_count == 2'd2)
                    word_head <= word_tail;
                else if (push)
                    word_head <= read_data;
                if (push & (word_count == 2'd2))
                    word_tail <= read_data;
            end else if (push) begin
                if (word_count == 2'd0)
                    word_head <= read_data;
                else
                    word_tail <= read_data;
            end
        end
    end

    // A walker never advances past its queue
    assert property (@(posedge clk) rst || !advance || entry_valid);

endmodule
