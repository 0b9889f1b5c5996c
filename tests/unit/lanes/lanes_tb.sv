// Lane array testbench against the binary32 golden model
module lanes_tb;

    parameter LANES = 6;
    parameter BURST_JOBS = 10000;
    parameter RANDOM_JOBS = 20000;

    localparam TAG_WIDTH = 16;
    localparam KIND_ROW6 = 2'd0;
    localparam KIND_ROW3 = 2'd1;
    localparam KIND_ELEM = 2'd2;
    localparam TREE_LATENCY = 9;
    localparam ISSUE_CYCLES = (6 + LANES - 1) / LANES;
    localparam ELEM_LATENCY = 4 + ISSUE_CYCLES;
    localparam ROW_LATENCY = ELEM_LATENCY + TREE_LATENCY;

    import "DPI-C" function int unsigned reference_multiply(input int unsigned a, input int unsigned b);
    import "DPI-C" function int unsigned reference_add(input int unsigned a, input int unsigned b);
    import "DPI-C" function int reference_environment_ok();

    reg                 clk = 1'b0;
    reg                 rst = 1'b1;
    reg                 job_valid = 1'b0;
    reg [1:0]           job_kind = 2'd0;
    reg [191:0]         job_a = 192'd0;
    reg [191:0]         job_b = 192'd0;
    reg [TAG_WIDTH-1:0] job_tag = {TAG_WIDTH{1'b0}};
    wire                job_ready;
    wire                row_valid;
    wire                row_kind;
    wire [TAG_WIDTH-1:0] row_tag;
    wire [31:0]         row_sum0;
    wire [31:0]         row_sum1;
    wire                elem_valid;
    wire [TAG_WIDTH-1:0] elem_tag;
    wire [191:0]        elem_product;
    wire                idle;

    pcg_lane_array #(
        .LANES     (LANES),
        .TAG_WIDTH (TAG_WIDTH)
    ) dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .job_valid    (job_valid),
        .job_ready    (job_ready),
        .job_kind     (job_kind),
        .job_a        (job_a),
        .job_b        (job_b),
        .job_tag      (job_tag),
        .row_valid    (row_valid),
        .row_kind     (row_kind),
        .row_tag      (row_tag),
        .row_sum0     (row_sum0),
        .row_sum1     (row_sum1),
        .elem_valid   (elem_valid),
        .elem_tag     (elem_tag),
        .elem_product (elem_product),
        .idle         (idle)
    );

    always #5 clk = ~clk;

    // Expected results in job order
    typedef struct {
        logic [TAG_WIDTH-1:0] tag;
        logic                 row3;
        logic [31:0]          sum0;
        logic [31:0]          sum1;
        longint               accepted;
    } row_entry;

    typedef struct {
        logic [TAG_WIDTH-1:0] tag;
        logic [191:0]         product;
        longint               accepted;
    } elem_entry;

    row_entry  row_queue[$];
    elem_entry elem_queue[$];

    longint cycle = 0;
    longint accepted_jobs = 0;
    longint finished_jobs = 0;
    longint row_checks = 0;
    longint elem_checks = 0;
    longint kind_count[3] = '{0, 0, 0};
    int     errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // Operands
    function automatic logic [31:0] random_float();
        logic [31:0] value;
        int          pick;

        pick = $urandom_range(99);
        value = $urandom;
        if (pick < 60)
            value[30:23] = 8'd120 + 8'($urandom_range(14));
        else if (pick < 70)
            value[30:23] = 8'd1 + 8'($urandom_range(20));
        else if (pick < 80)
            value[30:23] = 8'd234 + 8'($urandom_range(20));
        else if (pick < 84)
            value[30:0] = 31'd0;
        else if (pick < 87)
            value[30:0] = {8'hff, 23'd0};
        else if (pick < 89)
            value[30:23] = 8'hff;
        else if (pick < 92)
            value[30:23] = 8'h00;
        return value;
    endfunction

    task automatic random_job(output logic [1:0] kind, output logic [191:0] a, output logic [191:0] b);
        int pick;

        pick = $urandom_range(2);
        kind = pick[1:0];
        for (int n = 0; n < 6; n++) begin
            a[32*n +: 32] = random_float();
            b[32*n +: 32] = random_float();
        end

        // Opposite products, so that sums cancel exactly
        if ($urandom_range(9) == 0) begin
            a[63:32] = a[31:0];
            b[63:32] = b[31:0] ^ 32'h80000000;
            a[191:160] = a[159:128];
            b[191:160] = b[159:128] ^ 32'h80000000;
        end
    endtask

    task automatic expect_job(input logic [1:0] kind, input logic [191:0] a, input logic [191:0] b,
                              input logic [TAG_WIDTH-1:0] tag);
        logic [31:0] p [6];
        row_entry    row;
        elem_entry   elem;

        for (int n = 0; n < 6; n++)
            p[n] = reference_multiply(a[32*n +: 32], b[32*n +: 32]);

        if (kind == KIND_ELEM) begin
            elem.tag = tag;
            elem.accepted = cycle;
            for (int n = 0; n < 6; n++)
                elem.product[32*n +: 32] = p[n];
            elem_queue.push_back(elem);
        end else begin
            row.tag = tag;
            row.row3 = (kind == KIND_ROW3);
            row.accepted = cycle;
            if (kind == KIND_ROW3) begin
                row.sum0 = reference_add(reference_add(p[0], p[1]), p[2]);
                row.sum1 = reference_add(reference_add(p[3], p[4]), p[5]);
            end else begin
                row.sum0 = reference_add(reference_add(reference_add(p[0], p[1]), reference_add(p[2], p[3])),
                                         reference_add(p[4], p[5]));
                row.sum1 = 32'd0;
            end
            row_queue.push_back(row);
        end
        kind_count[kind]++;
    endtask

    // Latency from transfer to result. The minimum is that of a job that
    // finds the array empty.
    longint row_latency_min = 1 << 30;
    longint elem_latency_min = 1 << 30;
    longint row_latency_max = 0;
    longint elem_latency_max = 0;

    // Adder schedule: claims[adder][cycle % 16], predicted from the jobs
    // that enter the tree and the fixed three-cycle level latency
    int claims [6][16];
    wire [5:0] adder_valid = {dut.u_tree.u_level3.in_valid,
                              dut.u_tree.u_level2_1.in_valid,
                              dut.u_tree.u_level2_0.in_valid,
                              dut.u_tree.u_level1_2.in_valid,
                              dut.u_tree.u_level1_1.in_valid,
                              dut.u_tree.u_level1_0.in_valid};
    wire tree_entry = dut.u_tree.in_valid;
    wire tree_entry_row3 = dut.u_tree.in_row3;
    longint tree_entries = 0;

    task automatic claim(input int adder, input int offset);
        int slot;

        slot = int'((cycle + offset) % 16);
        claims[adder][slot]++;
        if (claims[adder][slot] > 1)
            fail($sformatf("adder %0d claimed twice for cycle %0d", adder, cycle + offset));
    endtask

    // Monitor, sampling the values of the cycle that ends at this edge
    longint burst_first = 0;
    longint burst_last = 0;
    bit     transferred = 0;

    always @(posedge clk) begin
        if (rst) begin
            for (int adder = 0; adder < 6; adder++)
                for (int slot = 0; slot < 16; slot++)
                    claims[adder][slot] = 0;
            transferred = 0;
        end else begin
            longint held;

            held = accepted_jobs - finished_jobs;
            if (idle !== (held == 0))
                fail($sformatf("idle %0b with %0d jobs inside", idle, held));

            if (tree_entry) begin
                tree_entries++;
                claim(0, 0);
                claim(2, 0);
                claim(3, 3);
                if (tree_entry_row3) begin
                    claim(4, 3);
                end else begin
                    claim(1, 0);
                    claim(5, 6);
                end
            end
            for (int adder = 0; adder < 6; adder++) begin
                int slot;

                slot = int'(cycle % 16);
                if (adder_valid[adder] !== (claims[adder][slot] == 1))
                    fail($sformatf("adder %0d in_valid %0b against %0d claims", adder, adder_valid[adder],
                                   claims[adder][slot]));
                claims[adder][slot] = 0;
            end

            if (row_valid) begin
                if (row_queue.size() == 0) begin
                    fail("row result with no job outstanding");
                end else begin
                    row_entry expected;
                    longint   latency;

                    expected = row_queue.pop_front();
                    latency = cycle - expected.accepted;
                    if (row_tag !== expected.tag)
                        fail($sformatf("row tag %h, expected %h", row_tag, expected.tag));
                    if (row_kind !== expected.row3)
                        fail($sformatf("row %h kind %0b, expected %0b", expected.tag, row_kind, expected.row3));
                    if (row_sum0 !== expected.sum0)
                        fail($sformatf("row %h sum0 %h, expected %h", expected.tag, row_sum0, expected.sum0));
                    if (expected.row3 && row_sum1 !== expected.sum1)
                        fail($sformatf("row %h sum1 %h, expected %h", expected.tag, row_sum1, expected.sum1));
                    if (latency < row_latency_min)
                        row_latency_min = latency;
                    if (latency > row_latency_max)
                        row_latency_max = latency;
                    row_checks++;
                end
                finished_jobs++;
            end

            if (elem_valid) begin
                if (elem_queue.size() == 0) begin
                    fail("elem result with no job outstanding");
                end else begin
                    elem_entry expected;
                    longint    latency;

                    expected = elem_queue.pop_front();
                    latency = cycle - expected.accepted;
                    if (elem_tag !== expected.tag)
                        fail($sformatf("elem tag %h, expected %h", elem_tag, expected.tag));
                    if (elem_product !== expected.product)
                        fail($sformatf("elem %h products %h, expected %h", expected.tag, elem_product,
                                       expected.product));
                    if (latency < elem_latency_min)
                        elem_latency_min = latency;
                    if (latency > elem_latency_max)
                        elem_latency_max = latency;
                    elem_checks++;
                end
                finished_jobs++;
            end

            if (job_valid && job_ready) begin
                if (accepted_jobs == 0)
                    burst_first = cycle;
                if (accepted_jobs == BURST_JOBS - 1)
                    burst_last = cycle;
                expect_job(job_kind, job_a, job_b, job_tag);
                accepted_jobs++;
            end
            transferred = job_valid && job_ready;
        end
        cycle++;
    end

    // Stimulus, changed on the falling edge
    int     seed = 1;
    longint aborted_jobs = 0;
    longint reset_phase_jobs = 0;

    task automatic offer(input bit valid);
        logic [1:0]   kind;
        logic [191:0] a;
        logic [191:0] b;

        random_job(kind, a, b);
        job_valid = valid;
        job_kind = kind;
        job_a = a;
        job_b = b;
    endtask

    task automatic drain();
        int waited;

        waited = 0;
        job_valid = 1'b0;
        while (accepted_jobs != finished_jobs && waited < 1000) begin
            @(negedge clk);
            waited++;
        end
        if (accepted_jobs != finished_jobs)
            fail($sformatf("%0d jobs never left", accepted_jobs - finished_jobs));
        if (idle !== 1'b1)
            fail("idle low after the last result");
    endtask

    initial begin
        longint sent;
        longint burst_cycles;
        longint burst_limit;

        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        void'($urandom(seed));
        if (reference_environment_ok() == 0)
            fail("the floating-point environment would break the reference");

        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        // Back-to-back burst
        sent = 0;
        offer(1'b1);
        while (sent < BURST_JOBS) begin
            @(negedge clk);
            if (transferred) begin
                sent++;
                job_tag = job_tag + 1'b1;
                if (sent < BURST_JOBS)
                    offer(1'b1);
            end
        end
        drain();

        burst_cycles = burst_last - burst_first + 1;
        burst_limit = (6 * BURST_JOBS + LANES - 1) / LANES + 2;
        $display("burst: %0d jobs in %0d cycles at LANES %0d (%.3f cycles a job, limit %0d cycles)",
                 BURST_JOBS, burst_cycles, LANES, real'(burst_cycles) / BURST_JOBS, burst_limit);
        if (LANES == 6 && burst_cycles != BURST_JOBS)
            fail("LANES 6 did not take one job every cycle");
        if (burst_cycles > burst_limit)
            fail("burst throughput below 6 / LANES cycles a job");

        // Random offers, with stretches of different load
        sent = 0;
        while (sent < RANDOM_JOBS) begin
            int length;
            int load;

            length = $urandom_range(200, 10);
            load = $urandom_range(4);
            repeat (length) begin
                bit valid;

                case (load)
                    0: valid = 1'b1;
                    1: valid = ($urandom_range(9) < 8);
                    2: valid = ($urandom_range(1) == 0);
                    3: valid = ($urandom_range(9) == 0);
                    default: valid = 1'b0;
                endcase
                if (sent >= RANDOM_JOBS)
                    valid = 1'b0;

                // A waiting offer may be withdrawn or replaced
                if (!(job_valid && $urandom_range(3) != 0))
                    offer(valid);
                @(negedge clk);
                if (transferred) begin
                    sent++;
                    job_tag = job_tag + 1'b1;
                    job_valid = 1'b0;
                end
            end
        end
        drain();

        // Reset with jobs in flight: nothing may come out afterwards
        repeat (3) begin
            offer(1'b1);
            repeat ($urandom_range(40, 5)) begin
                @(negedge clk);
                if (transferred) begin
                    reset_phase_jobs++;
                    job_tag = job_tag + 1'b1;
                    offer(1'b1);
                end
            end
            job_valid = 1'b0;
            rst = 1'b1;
            row_queue.delete();
            elem_queue.delete();
            aborted_jobs += accepted_jobs - finished_jobs;
            finished_jobs = accepted_jobs;
            repeat (2) @(negedge clk);
            rst = 1'b0;
            repeat (30) @(negedge clk);
            if (idle !== 1'b1)
                fail("idle low after reset");
        end

        // Latency from an empty array
        repeat (20) @(negedge clk);
        offer(1'b1);
        job_kind = KIND_ROW6;
        @(negedge clk);
        job_tag = job_tag + 1'b1;
        drain();
        offer(1'b1);
        job_kind = KIND_ELEM;
        @(negedge clk);
        drain();

        $display("jobs %0d (ROW6 %0d, ROW3 %0d, ELEM %0d), rows checked %0d, elems checked %0d, aborted by reset %0d, tree entries %0d",
                 accepted_jobs, kind_count[0], kind_count[1], kind_count[2], row_checks, elem_checks,
                 aborted_jobs, tree_entries);
        $display("latency from transfer: row %0d to %0d cycles, elem %0d to %0d cycles", row_latency_min,
                 row_latency_max, elem_latency_min, elem_latency_max);
        if (row_latency_min != ROW_LATENCY)
            fail($sformatf("row latency from an empty array %0d, expected %0d", row_latency_min, ROW_LATENCY));
        if (elem_latency_min != ELEM_LATENCY)
            fail($sformatf("elem latency from an empty array %0d, expected %0d", elem_latency_min, ELEM_LATENCY));
        if (row_checks + elem_checks + aborted_jobs != accepted_jobs)
            fail("result count differs from the job count");
        if (accepted_jobs != BURST_JOBS + RANDOM_JOBS + reset_phase_jobs + 2)
            fail("job count differs from the jobs sent");

        if (errors == 0) begin
            $display("PASS lanes LANES=%0d", LANES);
            $finish;
        end else begin
            $display("FAIL lanes LANES=%0d: %0d errors", LANES, errors);
            $fatal(1, "lane array test failed");
        end
    end

endmodule
