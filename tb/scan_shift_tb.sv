// Scan shift through every chain of the stitched khojak_pcg netlist
`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam realtime HALF_PERIOD = 5ns;
    localparam int REPORTED_ERRORS = 4;
    localparam int FLOP_SAMPLES = 16;

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    wire ld_ready;
    wire res_valid;
    wire res_last;
    wire [255:0] res_data;

    // Functional inputs held idle, reset asserted
    khojak_pcg dut (
        .clk       (clk),
        .rst_n     (1'b0),
        .ld_valid  (1'b0),
        .ld_ready  (ld_ready),
        .ld_data   (256'd0),
        .ld_last   (1'b0),
        .res_valid (res_valid),
        .res_ready (1'b0),
        .res_data  (res_data),
        .res_last  (res_last),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    int length [CHAINS];
    int found [CHAINS];
    int checked [CHAINS];
    int errors [CHAINS];
    int flops_checked [CHAINS];
    int flop_errors [CHAINS];
    bit stream [CHAINS][];
    int edges;

    // A flop at position p from scan_in holds the bit shifted in p + 1 edges ago, inverted
    // once by every flop up to and including itself
    function automatic void check_flop(int chain, int position, logic value);
        logic expected;
        expected = stream[chain][edges - 1 - position] ^ 1'((position + 1) % 2);
        flops_checked[chain]++;
        if (value !== expected) begin
            flop_errors[chain]++;
            if (flop_errors[chain] <= REPORTED_ERRORS)
                $display("chain %0d position %0d after %0d edges: QN %b, expected %b", chain, position,
                         edges, value, expected);
        end
    endfunction

    // check_positions, written from the scan file
    `include "scan_positions.svh"

    initial begin
        string lengths_file;
        int margin;
        int seed;
        int longest;
        int flush;
        int pattern;
        int total;
        int failed;
        bit pass;
        bit [31:0] lfsr;
        logic expected;
        logic observed;

        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN SHIFT FAIL: no +lengths=FILE");
            $error("no chain lengths");
            $finish;
        end
        foreach (length[chain])
            length[chain] = -1;
        $readmemh(lengths_file, length);
        if (!$value$plusargs("margin=%d", margin))
            margin = 32;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        longest = 0;
        foreach (length[chain]) begin
            if (length[chain] < 1) begin
                $display("SCAN SHIFT FAIL: no length for chain %0d in %s", chain, lengths_file);
                $error("missing chain length");
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
        end

        // Shifted streams: zeros to flush every chain, then a one as a marker followed by
        // LFSR bits, then zeros until the last pattern bit has left the longest chain
        flush = longest + margin;
        pattern = longest + margin;
        total = flush + pattern + longest;
        foreach (stream[chain]) begin
            stream[chain] = new[total];
            lfsr = 32'hACE1_2B07 ^ (32'(chain + 1) * 32'h9E37_79B9) ^ 32'(seed);
            if (lfsr == 0)
                lfsr = 1;
            for (int cycle = 0; cycle < total; cycle++) begin
                if (cycle < flush || cycle >= flush + pattern) begin
                    stream[chain][cycle] = 1'b0;
                end else if (cycle == flush) begin
                    stream[chain][cycle] = 1'b1;
                end else begin
                    stream[chain][cycle] = lfsr[0];
                    lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
                end
            end
            found[chain] = -1;
            checked[chain] = 0;
            errors[chain] = 0;
            flops_checked[chain] = 0;
            flop_errors[chain] = 0;
        end
        $display("shifting %0d cycles of %0d ns: flush %0d, pattern %0d, drain %0d",
                 total, int'(2 * HALF_PERIOD / 1ns), flush, pattern, longest);

        // Shift. Outputs and flops are sampled with the clock low, before the next input is
        // applied. Each flop inverts, so a chain of odd length delivers its stream inverted.
        for (int cycle = 0; cycle < total; cycle++) begin
            edges = cycle;
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed = scan_out[chain];
                if (found[chain] < 0 && cycle >= flush && observed !== 1'(length[chain] % 2))
                    found[chain] = cycle - flush;
                if (cycle >= length[chain]) begin
                    expected = stream[chain][cycle - length[chain]] ^ 1'(length[chain] % 2);
                    checked[chain]++;
                    if (observed !== expected) begin
                        errors[chain]++;
                        if (errors[chain] <= REPORTED_ERRORS)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     observed, expected);
                    end
                end
            end
            if (cycle > flush + pattern - FLOP_SAMPLES && cycle <= flush + pattern)
                check_positions();
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stream[chain][cycle];
            #HALF_PERIOD clk = 1'b1;
            #HALF_PERIOD clk = 1'b0;
        end

        // Summary
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            pass = found[chain] == length[chain] && errors[chain] == 0
                && flops_checked[chain] == FLOP_SAMPLES * length[chain] && flop_errors[chain] == 0;
            $display("chain %2d length %4d found %4d checked %5d errors %5d flops %6d errors %6d %s",
                     chain, length[chain], found[chain], checked[chain], errors[chain],
                     flops_checked[chain], flop_errors[chain], pass ? "pass" : "FAIL");
            if (!pass)
                failed++;
        end
        if (failed) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $error("scan shift failed");
        end else begin
            $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
