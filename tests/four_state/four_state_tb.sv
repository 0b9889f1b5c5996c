// Four-state reset check of khojak_pcg from an unknown start
`timescale 1ns/1ps

module four_state_tb;

    localparam integer RESET_CYCLES = 6;
    localparam integer IDLE_CYCLES = 300;
    localparam integer WINDOW_CYCLES = 5000;
    localparam integer DEPTH = 64;
    localparam [259:0] EMPTY_ENTRY = {260{1'b1}};
    localparam [255:0] STATUS_MASK = {{88{1'b1}}, {72{1'b0}}, {96{1'b1}}};

    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    // device under test
    reg          rst_n;
    reg          ld_valid;
    wire         ld_ready;
    reg  [255:0] ld_data;
    reg          ld_last;
    wire         res_valid;
    reg          res_ready;
    wire [255:0] res_data;
    wire         res_last;
    reg          scan_en;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    khojak_pcg dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .ld_valid  (ld_valid),
        .ld_ready  (ld_ready),
        .ld_data   (ld_data),
        .ld_last   (ld_last),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data  (res_data),
        .res_last  (res_last),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // SRAM clock gate enables
    wire [17:0] memory_gate_enables = {
        dut.u_coupling_0.u_gate_macro.enable,
        dut.u_coupling_1.u_gate_macro.enable,
        dut.u_coupling_2.u_gate_macro.enable,
        dut.u_coupling_3.u_gate_macro.enable,
        dut.u_coupling_4.u_gate_macro.enable,
        dut.u_coupling_5.u_gate_macro.enable,
        dut.u_coupling_6.u_gate_macro.enable,
        dut.u_coupling_7.u_gate_macro.enable,
        dut.u_coupling_8.u_gate_macro.enable,
        dut.u_landmark_inverse_0.u_gate_macro.enable,
        dut.u_landmark_inverse_1.u_gate_macro.enable,
        dut.u_landmark_inverse_2.u_gate_macro.enable,
        dut.u_camera_block_0.u_gate_macro.enable,
        dut.u_camera_block_1.u_gate_macro.enable,
        dut.u_camera_block_2.u_gate_macro.enable,
        dut.u_vector_0.u_gate_macro.enable,
        dut.u_vector_1.u_gate_macro.enable,
        dut.u_observation_list.u_gate_macro.enable
    };

    // case files
    reg [259:0] load_mem [0:DEPTH-1];
    reg [259:0] expect_mem [0:DEPTH-1];
    integer load_count;
    integer expect_count;
    integer load_next;
    integer expect_next;
    integer cycle;
    integer errors;
    integer checked;
    string cases_dir;

    task automatic fail(input string reason);
        begin
            errors = errors + 1;
            $error("FOUR STATE FAIL cycle %0d: %s", cycle, reason);
            $finish;
        end
    endtask

    // Control outputs must be 0 or 1 on every checked cycle, and a result
    // beat must be fully known while it is offered.
    task automatic check_outputs(input string phase);
        begin
            if ($isunknown(ld_ready))
                fail($sformatf("ld_ready is %b %s", ld_ready, phase));
            if ($isunknown(res_valid))
                fail($sformatf("res_valid is %b %s", res_valid, phase));
            if ($isunknown(res_last))
                fail($sformatf("res_last is %b %s", res_last, phase));
            if ($isunknown(scan_out))
                fail($sformatf("scan_out is %b %s", scan_out, phase));
            if ($isunknown(memory_gate_enables))
                fail($sformatf("memory clock gate enables are %b %s", memory_gate_enables, phase));
            if (res_valid === 1'b1 && $isunknown(res_data))
                fail($sformatf("res_data holds X or Z bits while res_valid is high %s: %h", phase, res_data));
            checked = checked + 1;
        end
    endtask

    task automatic read_case(input string name);
        string path;
        begin
            for (load_count = 0; load_count < DEPTH; load_count = load_count + 1) begin
                load_mem[load_count] = EMPTY_ENTRY;
                expect_mem[load_count] = EMPTY_ENTRY;
            end
            path = $sformatf("%s/%s/load.mem", cases_dir, name);
            $readmemh(path, load_mem);
            path = $sformatf("%s/%s/expect.mem", cases_dir, name);
            $readmemh(path, expect_mem);
            load_count = 0;
            while (load_count < DEPTH && load_mem[load_count] !== EMPTY_ENTRY)
                load_count = load_count + 1;
            expect_count = 0;
            while (expect_count < DEPTH && expect_mem[expect_count] !== EMPTY_ENTRY)
                expect_count = expect_count + 1;
            if (load_count == 0 || load_count == DEPTH || expect_count == 0 || expect_count == DEPTH)
                fail($sformatf("%s: %0d load and %0d result beats read from %s", name, load_count,
                               expect_count, cases_dir));
        end
    endtask

    // Inputs change on the falling edge, outputs are judged there too
    task automatic next_cycle;
        reg load_transfer;
        reg result_transfer;
        reg [255:0] mask;
        begin
            load_transfer = ld_valid && ld_ready === 1'b1;
            result_transfer = res_valid === 1'b1 && res_ready;
            if (result_transfer) begin
                if (expect_next >= expect_count)
                    fail("result beat with none expected");
                mask = expect_mem[expect_next][255:248] == 8'h02 ? STATUS_MASK : {256{1'b1}};
                if ((res_data & mask) !== (expect_mem[expect_next][255:0] & mask)
                        || res_last !== expect_mem[expect_next][256])
                    fail($sformatf("result beat %0d is %b %h, expected %b %h", expect_next, res_last,
                                   res_data, expect_mem[expect_next][256], expect_mem[expect_next][255:0]));
                expect_next = expect_next + 1;
            end
            if (load_transfer)
                load_next = load_next + 1;
            @(negedge clk);
            cycle = cycle + 1;
        end
    endtask

    task automatic drive_load;
        begin
            if (load_next < load_count) begin
                ld_valid = 1'b1;
                ld_data = load_mem[load_next][255:0];
                ld_last = load_mem[load_next][256];
            end else begin
                ld_valid = 1'b0;
                ld_data = 256'd0;
                ld_last = 1'b0;
            end
        end
    endtask

    integer edge_count;

    initial begin
        errors = 0;
        checked = 0;
        cycle = 0;
        load_next = 0;
        expect_next = 0;
        load_count = 0;
        expect_count = 0;
        if (!$value$plusargs("cases=%s", cases_dir))
            cases_dir = "tests/cases";
        read_case("tiny_1x1x1");

        // The design's assertions see an X reset until e1, so they are off
        // until the reset has acted, like the port checks.
        $assertoff;

        // reset from an unknown state, e0 is the first rising edge
        rst_n = 1'b0;
        ld_valid = 1'b0;
        ld_data = 256'd0;
        ld_last = 1'b0;
        res_ready = 1'b1;
        scan_en = 1'b0;
        scan_in = 16'd0;
        for (edge_count = 0; edge_count < RESET_CYCLES; edge_count = edge_count + 1) begin
            next_cycle;
            if (edge_count >= 1 && (ld_ready !== 1'b0 || res_valid !== 1'b0))
                fail($sformatf("ld_ready %b and res_valid %b after e%0d of the reset", ld_ready, res_valid,
                               edge_count));
            if (edge_count == 1)
                $asserton;
            if (edge_count >= 2)
                check_outputs($sformatf("after e%0d of the reset", edge_count));
        end

        // idle after the release
        rst_n = 1'b1;
        repeat (IDLE_CYCLES) begin
            next_cycle;
            check_outputs("while idle after the reset");
        end
        if (ld_ready !== 1'b1)
            fail("ld_ready is not high after the reset");

        // one window
        while (expect_next < expect_count && cycle < RESET_CYCLES + IDLE_CYCLES + WINDOW_CYCLES) begin
            drive_load;
            next_cycle;
            check_outputs("during tiny_1x1x1");
        end
        if (expect_next < expect_count)
            fail($sformatf("tiny_1x1x1 returned %0d of %0d result beats", expect_next, expect_count));
        drive_load;
        repeat (IDLE_CYCLES) begin
            next_cycle;
            check_outputs("while idle after tiny_1x1x1");
        end

        if (errors == 0) begin
            $display("%0d cycles checked, %0d load and %0d result beats", checked, load_next, expect_next);
            $display("FOUR STATE PASS");
        end
        $finish;
    end

endmodule
