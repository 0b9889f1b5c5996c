// Self-checking top-level testbench of khojak_pcg, one scenario per +test= run
`timescale 1ns/1ps

module khojak_pcg_tb;

    localparam integer LOAD_DEPTH = 8192;
    localparam integer EXPECT_DEPTH = 256;
    localparam integer MAX_WINDOWS = 16;
    localparam [259:0] EMPTY_ENTRY = {260{1'b1}};
    localparam [255:0] STATUS_MASK = {{88{1'b1}}, {72{1'b0}}, {96{1'b1}}};
    localparam integer RESET_CYCLES = 4;
    localparam integer MAX_SHAPES = 8;

    // clock
    reg clk;
    real period_ns;
    real next_edge_ns;
    real last_posedge_ns;

    initial begin
        clk = 1'b0;
        period_ns = 0.851;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.851;
        next_edge_ns = 0.0;
        forever begin
            next_edge_ns = next_edge_ns + period_ns / 2.0;
            #(next_edge_ns - $realtime);
            clk = ~clk;
        end
    end

    always @(posedge clk)
        last_posedge_ns = $realtime;

    // device under test
    reg rst_n;
    reg ld_valid;
    wire ld_ready;
    reg [255:0] ld_data;
    reg ld_last;
    wire res_valid;
    reg res_ready;
    wire [255:0] res_data;
    wire res_last;
    reg scan_en;
    reg [15:0] scan_in;
    wire [15:0] scan_out;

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

    // case files
    reg [259:0] load_mem [0:LOAD_DEPTH-1];
    reg [259:0] expect_mem [0:EXPECT_DEPTH-1];
    string cases_dir;
    string case_name;
    integer load_count;
    integer expect_count;
    integer window_count;
    integer load_begin [0:MAX_WINDOWS-1];
    integer load_end [0:MAX_WINDOWS-1];
    integer expect_begin [0:MAX_WINDOWS-1];
    integer expect_end [0:MAX_WINDOWS-1];
    integer coupling_header [0:MAX_WINDOWS-1];
    integer window_cameras [0:MAX_WINDOWS-1];
    integer window_landmarks [0:MAX_WINDOWS-1];
    integer window_observations [0:MAX_WINDOWS-1];
    integer window_cap [0:MAX_WINDOWS-1];

    // run control
    string test_name;
    integer seed;
    integer cycle;
    integer cycle_limit;
    real edge_ns;
    reg rst_drive;
    integer low_edges;
    integer high_edges;
    reg reset_acted;
    reg release_pending;
    integer release_edge;
    integer reset_transfers;
    reg [31:0] random_state;

    // load side
    integer load_next;
    integer load_stop;
    integer load_gap_percent;
    reg load_in_packet;
    reg [7:0] load_packet_type;
    integer load_beat_total;

    // result side
    integer expect_next;
    integer expect_stop;
    integer ready_percent;
    integer ready_hold;
    integer hold_after_beats;
    integer hold_valid_cycles;
    reg stop_before_status;
    integer result_beat_total;

    // window in flight
    integer window_index;
    integer window_first_cycle;
    integer window_limit;
    integer window_load_beats;
    integer window_result_beats;
    reg solving;
    reg results_pending;
    integer start_cycle;
    integer first_offer_cycle;
    real window_load_ns;
    real window_start_ns;
    real window_offer_ns;

    // last status beat
    integer status_code;
    integer status_iterations;
    integer status_checks;
    integer status_solve_cycles;
    integer status_longest;
    integer status_lanes;
    integer run_lanes;
    integer measured_solve_cycles;

    // zero-iteration solves by window shape
    integer shape_count;
    integer shape_bounded;
    integer shape_cameras [0:MAX_SHAPES-1];
    integer shape_landmarks [0:MAX_SHAPES-1];
    integer shape_observations [0:MAX_SHAPES-1];
    integer shape_cycles [0:MAX_SHAPES-1];

    function automatic string status_name(input integer code);
        case (code)
            0: status_name = "CONVERGED";
            1: status_name = "ITERATION_CAP";
            2: status_name = "CONFIG_ERROR";
            3: status_name = "NOT_FINITE";
            4: status_name = "ZERO_CURVATURE";
            5: status_name = "BREAKDOWN";
            6: status_name = "PRECISION_LIMIT";
            default: status_name = "UNDEFINED";
        endcase
    endfunction

    // xorshift32, so every simulator draws the same traffic for one seed
    function automatic bit chance(input integer percent);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        chance = (random_state % 100) < percent;
    endfunction

    task automatic fail(input string reason);
        begin
            $display("BENCH FAIL %s", reason);
            $finish;
            forever @(posedge clk);
        end
    endtask

    function automatic string where_now();
        if (case_name == "")
            where_now = "the power-on reset";
        else
            where_now = $sformatf("%s window %0d", case_name, window_index);
    endfunction

    // case loading
    task automatic read_case(input string name);
        string path;
        integer index;
        integer window;
        reg packet_start;
        reg [259:0] beat;
        reg [7:0] packet_type;
        begin
            case_name = name;

            for (index = 0; index < LOAD_DEPTH; index = index + 1)
                load_mem[index] = EMPTY_ENTRY;
            for (index = 0; index < EXPECT_DEPTH; index = index + 1)
                expect_mem[index] = EMPTY_ENTRY;

            path = $sformatf("%s/%s/load.mem", cases_dir, name);
            $readmemh(path, load_mem);
            load_count = 0;
            while (load_count < LOAD_DEPTH && load_mem[load_count] !== EMPTY_ENTRY)
                load_count = load_count + 1;
            if (load_count == 0)
                fail($sformatf("no beats read from %s", path));
            if (load_count == LOAD_DEPTH)
                fail($sformatf("%s fills all %0d entries of the bench's load array", path, LOAD_DEPTH));
            for (index = 0; index < LOAD_DEPTH; index = index + 1) begin
                if (index < load_count && load_mem[index][259:257] !== 3'b000)
                    fail($sformatf("%s line %0d is not a load beat", path, index + 1));
                if (index >= load_count && load_mem[index] !== EMPTY_ENTRY)
                    fail($sformatf("%s has a gap before line %0d", path, index + 1));
            end

            path = $sformatf("%s/%s/expect.mem", cases_dir, name);
            $readmemh(path, expect_mem);
            expect_count = 0;
            while (expect_count < EXPECT_DEPTH && expect_mem[expect_count] !== EMPTY_ENTRY)
                expect_count = expect_count + 1;
            if (expect_count == 0)
                fail($sformatf("no beats read from %s", path));
            if (expect_count == EXPECT_DEPTH)
                fail($sformatf("%s fills all %0d entries of the bench's expect array", path, EXPECT_DEPTH));
            for (index = 0; index < EXPECT_DEPTH; index = index + 1) begin
                if (index < expect_count && expect_mem[index][259:257] !== 3'b000)
                    fail($sformatf("%s line %0d is not a result beat", path, index + 1));
                if (index >= expect_count && expect_mem[index] !== EMPTY_ENTRY)
                    fail($sformatf("%s has a gap before line %0d", path, index + 1));
            end

            // split the load beats into windows at each start packet
            window = 0;
            packet_start = 1'b1;
            packet_type = 8'h00;
            load_begin[0] = 0;
            coupling_header[0] = -1;
            window_cameras[0] = 0;
            window_landmarks[0] = 0;
            window_observations[0] = 0;
            window_cap[0] = 0;
            for (index = 0; index < load_count; index = index + 1) begin
                beat = load_mem[index];
                if (packet_start) begin
                    packet_type = beat[7:0];
                    if (packet_type == 8'h01) begin
                        window_cameras[window] = {24'd0, beat[23:16]};
                        window_landmarks[window] = {23'd0, beat[40:32]};
                        window_observations[window] = {21'd0, beat[58:48]};
                        window_cap[window] = {16'd0, beat[79:64]};
                    end
                    if (packet_type == 8'h02 && coupling_header[window] < 0)
                        coupling_header[window] = index;
                end
                packet_start = beat[256];
                if (beat[256] && packet_type == 8'h07) begin
                    load_end[window] = index + 1;
                    window = window + 1;
                    if (window < MAX_WINDOWS) begin
                        load_begin[window] = index + 1;
                        coupling_header[window] = -1;
                        window_cameras[window] = 0;
                        window_landmarks[window] = 0;
                        window_observations[window] = 0;
                        window_cap[window] = 0;
                    end else if (index + 1 < load_count) begin
                        fail($sformatf("%s holds more than %0d windows", name, MAX_WINDOWS));
                    end
                end
            end
            if (window == 0 || load_end[window-1] != load_count)
                fail($sformatf("load beats of %s do not end with a start packet", name));
            window_count = window;

            // split the expected beats at each status beat
            window = 0;
            expect_begin[0] = 0;
            for (index = 0; index < expect_count; index = index + 1) begin
                if (expect_mem[index][255:248] == 8'h02) begin
                    if (window >= window_count)
                        fail($sformatf("%s expects more result windows than it loads", name));
                    expect_end[window] = index + 1;
                    window = window + 1;
                    if (window < MAX_WINDOWS)
                        expect_begin[window] = index + 1;
                end
            end
            if (window != window_count || expect_end[window_count-1] != expect_count)
                fail($sformatf("%s loads %0d windows but expects results for %0d", name, window_count, window));

            $display("[%0d] case %s: %0d windows, %0d load beats, %0d result beats",
                     cycle, name, window_count, load_count, expect_count);
        end
    endtask

    // first header of a packet type in a window, -1 if none
    function automatic integer find_header(input integer window, input integer packet_type);
        integer index;
        reg packet_start;
        begin
            find_header = -1;
            packet_start = 1'b1;
            for (index = load_begin[window]; index < load_end[window]; index = index + 1) begin
                if (packet_start && find_header < 0 && load_mem[index][7:0] == packet_type[7:0])
                    find_header = index;
                packet_start = load_mem[index][256];
            end
        end
    endfunction

    // beat bookkeeping
    task automatic report_mismatch(input reg [259:0] expected);
        string fields;
        integer element;
        begin
            fields = "";
            if (res_last !== expected[256])
                fields = {fields, " res_last"};
            if (res_data[255:248] !== expected[255:248])
                fields = {fields, " type"};
            if (expected[255:248] == 8'h02) begin
                if (res_data[3:0] !== expected[3:0])
                    fields = {fields, $sformatf(" code(%0d, expected %0d)", res_data[3:0], expected[3:0])};
                if (res_data[31:16] !== expected[31:16])
                    fields = {fields, $sformatf(" iterations(%0d, expected %0d)", res_data[31:16], expected[31:16])};
                if (res_data[63:32] !== expected[63:32])
                    fields = {fields, " delta_0"};
                if (res_data[95:64] !== expected[95:64])
                    fields = {fields, " last_delta"};
                if (res_data[12:4] !== expected[12:4])
                    fields = {fields, $sformatf(" checks(%03h, expected %03h)", res_data[12:4], expected[12:4])};
                if (res_data[15:13] !== expected[15:13] || res_data[247:168] !== expected[247:168])
                    fields = {fields, " reserved"};
            end else begin
                for (element = 0; element < 6; element = element + 1)
                    if (res_data[32*element +: 32] !== expected[32*element +: 32])
                        fields = {fields, $sformatf(" x[%0d](%h, expected %h)", element,
                                                    res_data[32*element +: 32], expected[32*element +: 32])};
                if (res_data[247:240] !== expected[247:240])
                    fields = {fields, $sformatf(" camera(%0d, expected %0d)", res_data[247:240], expected[247:240])};
                if (res_data[239:192] !== expected[239:192])
                    fields = {fields, " reserved"};
            end
            $display("  expected last %0d data %h", expected[256], expected[255:0]);
            $display("  received last %0d data %h", res_last, res_data);
            fail($sformatf("result beat %0d of %s differs in%s", window_result_beats, where_now(), fields));
        end
    endtask

    task automatic accept_load_beat;
        reg [259:0] beat;
        begin
            beat = load_mem[load_next];
            if (!load_in_packet)
                load_packet_type = beat[7:0];
            load_in_packet = !beat[256];
            if (beat[256] && load_packet_type == 8'h07) begin
                solving = 1'b1;
                results_pending = 1'b1;
                start_cycle = cycle + 1;
                first_offer_cycle = -1;
            end
            load_next = load_next + 1;
            window_load_beats = window_load_beats + 1;
            load_beat_total = load_beat_total + 1;
        end
    endtask

    task automatic accept_result_beat;
        reg [259:0] expected;
        reg [255:0] mask;
        begin
            if (expect_next >= expect_stop)
                fail($sformatf("result beat %0d of %s transferred with none expected",
                               window_result_beats, where_now()));
            expected = expect_mem[expect_next];

            // status word rules that hold whatever the case expects
            if (res_data[255:248] === 8'h02) begin
                if (res_data[15:13] !== 3'b000)
                    fail($sformatf("status of %s sets bits 15:13 (%03b)", where_now(), res_data[15:13]));
                if (res_data[3:0] === 4'd2 && res_data[12:4] === 9'd0)
                    fail($sformatf("CONFIG_ERROR status of %s names no failed check", where_now()));
                if (res_data[3:0] !== 4'd2 && res_data[12:4] !== 9'd0)
                    fail($sformatf("status %0d of %s carries check field %03h", res_data[3:0], where_now(),
                                   res_data[12:4]));
                if (res_data[3:0] === 4'd4 && res_data[31:16] !== 16'd0)
                    fail($sformatf("ZERO_CURVATURE status of %s after %0d iterations", where_now(),
                                   res_data[31:16]));
                if (res_data[3:0] === 4'd6 && res_data[31:16] === 16'd0)
                    fail($sformatf("PRECISION_LIMIT status of %s after zero iterations", where_now()));
            end

            mask = expected[255:248] == 8'h02 ? STATUS_MASK : {256{1'b1}};
            if ((res_data & mask) !== (expected[255:0] & mask) || res_last !== expected[256])
                report_mismatch(expected);
            if (expected[255:248] == 8'h02) begin
                status_code = {28'd0, res_data[3:0]};
                status_iterations = {16'd0, res_data[31:16]};
                status_checks = {23'd0, res_data[12:4]};
                status_solve_cycles = res_data[127:96];
                status_longest = res_data[159:128];
                status_lanes = {24'd0, res_data[167:160]};
                solving = 1'b0;
                results_pending = 1'b0;
            end
            expect_next = expect_next + 1;
            window_result_beats = window_result_beats + 1;
            result_beat_total = result_beat_total + 1;
            if (hold_after_beats > 0 && window_result_beats == hold_after_beats) begin
                ready_hold = 200;
                hold_after_beats = 0;
            end
        end
    endtask

    // one clock cycle, from falling edge to falling edge
    task automatic run_cycle;
        reg load_transfer;
        reg result_transfer;
        reg was_start;
        reg offer_held;
        reg [255:0] held_data;
        reg held_last;
        begin
            rst_n = rst_drive;

            if (load_next < load_stop && !chance(load_gap_percent)) begin
                ld_valid = 1'b1;
                ld_data = load_mem[load_next][255:0];
                ld_last = load_mem[load_next][256];
            end else begin
                ld_valid = 1'b0;
                ld_data = 256'd0;
                ld_last = 1'b0;
            end

            if (ready_hold > 0) begin
                res_ready = 1'b0;
                ready_hold = ready_hold - 1;
                if (res_valid === 1'b1)
                    hold_valid_cycles = hold_valid_cycles + 1;
            end else if (stop_before_status && expect_next == expect_stop - 1) begin
                res_ready = 1'b0;
            end else begin
                res_ready = chance(ready_percent);
            end

            // transfers on the coming rising edge
            load_transfer = ld_valid && ld_ready === 1'b1;
            result_transfer = res_valid === 1'b1 && res_ready;
            if (load_transfer || result_transfer) begin
                if (!rst_drive && low_edges >= 2)
                    fail($sformatf("%s beat transferred on e%0d of a reset",
                                   load_transfer ? "load" : "result", low_edges));
                if (rst_drive && high_edges < 2)
                    fail($sformatf("%s beat transferred on f%0d after a reset",
                                   load_transfer ? "load" : "result", high_edges));
                if (!rst_drive)
                    reset_transfers = reset_transfers + 1;
            end
            if (load_transfer && rst_drive && release_pending) begin
                release_edge = high_edges;
                release_pending = 1'b0;
            end
            was_start = 1'b0;
            if (load_transfer) begin
                accept_load_beat;
                was_start = solving && start_cycle == cycle + 1;
            end
            if (result_transfer)
                accept_result_beat;
            offer_held = res_valid === 1'b1 && !res_ready;
            held_data = res_data;
            held_last = res_last;

            @(negedge clk);
            cycle = cycle + 1;
            edge_ns = last_posedge_ns;
            if (!rst_drive) begin
                low_edges = low_edges + 1;
                high_edges = 0;
            end else begin
                low_edges = 0;
                if (high_edges < 1000000)
                    high_edges = high_edges + 1;
            end
            if (load_transfer && window_load_beats == 1)
                window_load_ns = edge_ns;
            if (was_start)
                window_start_ns = edge_ns;

            // a reset forgets the window from e1 on
            if (low_edges == 2) begin
                reset_acted = 1'b1;
                solving = 1'b0;
                results_pending = 1'b0;
                expect_next = expect_stop;
            end

            // port state after the edge
            if (low_edges >= 2) begin
                if (ld_ready !== 1'b0)
                    fail($sformatf("ld_ready is not low after e%0d of a reset", low_edges - 1));
                if (res_valid !== 1'b0)
                    fail($sformatf("res_valid is not low after e%0d of a reset", low_edges - 1));
            end else if (low_edges == 0) begin
                if (high_edges == 1) begin
                    if (ld_ready !== 1'b0)
                        fail("ld_ready is not low after f0");
                end else if (ld_ready !== !solving) begin
                    fail($sformatf("ld_ready is %b in %s while %s", ld_ready, where_now(),
                                   solving ? "solving" : "not solving"));
                end
                if (!results_pending && res_valid !== 1'b0)
                    fail($sformatf("res_valid is high with no window started (after %s)", where_now()));
            end
            if (offer_held && reset_acted && low_edges < 2) begin
                if (res_valid !== 1'b1)
                    fail($sformatf("res_valid dropped before result beat %0d of %s transferred",
                                   window_result_beats, where_now()));
                if (res_data !== held_data || res_last !== held_last)
                    fail($sformatf("result beat %0d of %s changed before it transferred",
                                   window_result_beats, where_now()));
            end
            if (results_pending && res_valid === 1'b1 && first_offer_cycle < 0) begin
                first_offer_cycle = cycle;
                window_offer_ns = edge_ns;
            end

            if (cycle >= cycle_limit)
                fail($sformatf("watchdog: %0d cycles in %s", cycle, where_now()));
        end
    endtask

    // Scenarios request cycles and case loads through this handshake, so that
    // run_cycle and read_case are compiled once. Verilator inlines a task at
    // every call, which made the bench's C++ several times larger.
    integer request_count = 0;
    integer done_count = 0;
    reg request_load;
    string request_name;

    initial begin
        forever begin
            wait (request_count != done_count);
            if (request_load)
                read_case(request_name);
            else
                run_cycle;
            done_count = done_count + 1;
        end
    end

    task automatic tick;
        begin
            request_load = 1'b0;
            request_count = request_count + 1;
            wait (done_count == request_count);
        end
    endtask

    task automatic load_case(input string name);
        begin
            request_load = 1'b1;
            request_name = name;
            request_count = request_count + 1;
            wait (done_count == request_count);
        end
    endtask

    task automatic check_window_time;
        begin
            if (cycle - window_first_cycle > window_limit)
                fail($sformatf("watchdog: %s took more than %0d cycles", where_now(), window_limit));
        end
    endtask

    // windows
    task automatic start_window(input integer window);
        integer cap;
        begin
            cap = window_cap[window] < 1000 ? window_cap[window] : 1000;
            window_index = window;
            load_next = load_begin[window];
            load_stop = load_end[window];
            load_in_packet = 1'b0;
            expect_next = expect_begin[window];
            expect_stop = expect_end[window];
            window_first_cycle = cycle;
            window_load_beats = 0;
            window_result_beats = 0;
            window_limit = 5000 + 4 * (load_stop - load_next)
                         + (cap + 1) * (2000 + 24 * window_observations[window] + 64 * window_cameras[window]);
        end
    endtask

    // The cycle fields are not bit-exact, so we hold them to bounds that any
    // schedule meets. A completed iteration needs at least 90 C + 36 O + 9 L
    // lane products (the spec's product count without the beta x p products,
    // which the first iteration skips), and the lanes do at most LANES a
    // cycle. A zero-iteration solve that reached the threshold test has at
    // least the setup and tail of any later solve of the same shape, so the
    // iterations of that later solve fill the rest of its cycles. A solve
    // ended by p . q or a step size also holds one partial iteration.
    task automatic check_cycle_fields;
        integer cameras;
        integer landmarks;
        integer observations;
        integer least;
        integer shape;
        integer reference;
        integer covered;
        reg threshold_tested;
        begin
            cameras = window_cameras[window_index];
            landmarks = window_landmarks[window_index];
            observations = window_observations[window_index];
            threshold_tested = status_code == 0 || status_code == 1;

            if (status_longest >= status_solve_cycles)
                fail($sformatf("status of %s gives a longest iteration of %0d cycles in a solve of %0d",
                               where_now(), status_longest, status_solve_cycles));

            if (status_iterations == 0) begin
                if (threshold_tested && status_longest != 0)
                    fail($sformatf("status of %s gives a longest iteration of %0d cycles after zero iterations",
                                   where_now(), status_longest));
            end else begin
                least = (90 * cameras + 36 * observations + 9 * landmarks + status_lanes - 1) / status_lanes;
                if (status_longest < least)
                    fail($sformatf("status of %s gives a longest iteration of %0d cycles, below the %0d that %0d lanes need",
                                   where_now(), status_longest, least, status_lanes));
            end

            // shape of the window
            reference = -1;
            for (shape = 0; shape < shape_count; shape = shape + 1)
                if (shape_cameras[shape] == cameras && shape_landmarks[shape] == landmarks
                        && shape_observations[shape] == observations)
                    reference = shape;

            if (status_iterations == 0 && threshold_tested) begin
                if (reference < 0) begin
                    if (shape_count == MAX_SHAPES)
                        fail($sformatf("more than %0d window shapes end after zero iterations", MAX_SHAPES));
                    reference = shape_count;
                    shape_count = shape_count + 1;
                    shape_cameras[reference] = cameras;
                    shape_landmarks[reference] = landmarks;
                    shape_observations[reference] = observations;
                    shape_cycles[reference] = 0;
                end
                if (status_solve_cycles > shape_cycles[reference])
                    shape_cycles[reference] = status_solve_cycles;
            end else if (status_iterations > 0 && reference >= 0) begin
                covered = threshold_tested ? status_iterations : status_iterations + 1;
                shape_bounded = shape_bounded + 1;
                if (covered * status_longest < status_solve_cycles - shape_cycles[reference])
                    fail($sformatf("status of %s gives %0d iterations of at most %0d cycles, which cannot fill %0d solve cycles less the %0d of a zero-iteration solve",
                                   where_now(), status_iterations, status_longest, status_solve_cycles,
                                   shape_cycles[reference]));
            end
        end
    endtask

    task automatic finish_window;
        integer load_cycles;
        begin
            while (load_next < load_stop) begin
                tick;
                check_window_time;
            end
            load_cycles = cycle - window_first_cycle;
            if (!results_pending)
                fail($sformatf("start beat of %s transferred but no window is pending", where_now()));
            $display("[%0d] %s loaded: %0d beats in %0d cycles", cycle, where_now(), window_load_beats, load_cycles);

            while (results_pending) begin
                tick;
                check_window_time;
            end
            if (expect_next != expect_stop)
                fail($sformatf("%s returned %0d result beats, expected %0d",
                               where_now(), window_result_beats,
                               expect_end[window_index] - expect_begin[window_index]));

            if (status_lanes < 2 || status_lanes > 6)
                fail($sformatf("status beat of %s gives lane count %0d", where_now(), status_lanes));
            if (run_lanes >= 0 && status_lanes != run_lanes)
                fail($sformatf("lane count changed from %0d to %0d", run_lanes, status_lanes));
            run_lanes = status_lanes;

            if (status_code == 2) begin
                if (status_solve_cycles != 0 || status_longest != 0)
                    fail($sformatf("cycle fields of the CONFIG_ERROR status of %s are not zero", where_now()));
                measured_solve_cycles = 0;
                $display("[%0d] %s status %0d %s, check field %03h", cycle, where_now(), status_code,
                         status_name(status_code), status_checks);
            end else begin
                if (first_offer_cycle < 0)
                    fail($sformatf("no solution packet seen for %s", where_now()));
                measured_solve_cycles = first_offer_cycle - start_cycle;
                if (status_solve_cycles != measured_solve_cycles)
                    fail($sformatf("status of %s gives %0d solve cycles, the bench counted %0d",
                                   where_now(), status_solve_cycles, measured_solve_cycles));
                check_cycle_fields;
                $display("[%0d] %s status %0d %s, %0d iterations, %0d solve cycles, longest iteration %0d cycles",
                         cycle, where_now(), status_code, status_name(status_code), status_iterations,
                         measured_solve_cycles, status_longest);
            end
        end
    endtask

    task automatic run_window(input integer window);
        begin
            start_window(window);
            finish_window;
        end
    endtask

    task automatic run_case(input string name);
        integer window;
        begin
            load_case(name);
            for (window = 0; window < window_count; window = window + 1)
                run_window(window);
        end
    endtask

    task automatic idle(input integer cycles);
        begin
            load_stop = load_next;
            repeat (cycles)
                tick;
        end
    endtask

    // Hold rst_n low for RESET_CYCLES rising edges. The caller sets up
    // the next load before the first tick after release (edge f0).
    task automatic apply_reset;
        begin
            reset_transfers = 0;
            rst_drive = 1'b0;
            repeat (RESET_CYCLES)
                tick;
            rst_drive = 1'b1;
            release_pending = 1'b1;
            release_edge = -1;
            $display("[%0d] reset held for %0d cycles, %0d beats transferred on e0 and e1",
                     cycle, RESET_CYCLES, reset_transfers);
        end
    endtask

    task automatic check_release_edge(input string what);
        begin
            if (release_edge != 2)
                fail($sformatf("%s after the reset transferred on f%0d, expected f2", what, release_edge));
            $display("[%0d] %s transferred on f2", cycle, what);
        end
    endtask

    // scenarios
    task automatic test_workload;
        real idle_start_ns;
        real idle_end_ns;
        integer window;
        integer workload_longest;
        begin
            load_case("workload_full");
            for (window = 0; window < window_count; window = window + 1)
                run_window(window);
            workload_longest = status_longest;
            idle(20);
            idle_start_ns = edge_ns;
            idle(2000);
            idle_end_ns = edge_ns;
            $display("FIGURE cycles %0d", measured_solve_cycles);
            $display("FIGURE load_start_ns %0.3f", window_load_ns);
            $display("FIGURE load_end_ns %0.3f", window_start_ns);
            $display("FIGURE solve_start_ns %0.3f", window_start_ns);
            $display("FIGURE solve_end_ns %0.3f", window_offer_ns);
            $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
            $display("FIGURE idle_end_ns %0.3f", idle_end_ns);

            // Runs of one-observation landmarks set the longest iteration, not the mean
            run_case("uneven_full");
            $display("FIGURE workload_iteration_cycles %0d", workload_longest);
            $display("FIGURE uneven_iteration_cycles %0d", status_longest);
            if (status_longest > workload_longest)
                workload_longest = status_longest;
            $display("FIGURE lanes %0d", status_lanes);
            $display("FIGURE iteration_cycles %0d", workload_longest);
        end
    endtask

    // The zero-iteration cases come first, so that they bound the cycle
    // fields of the longer solves of medium after them.
    task automatic test_stop_rules;
        string names [0:13];
        integer index;
        begin
            names[0] = "rhs_zero";
            names[1] = "rhs_tiny";
            names[2] = "cap_zero";
            names[3] = "tol_zero_cap50";
            names[4] = "cap_one";
            names[5] = "tol_zero_unit_scale";
            names[6] = "negative_delta";
            names[7] = "zero_curvature";
            names[8] = "negative_curvature";
            names[9] = "not_finite_data";
            names[10] = "not_finite_step";
            names[11] = "x_range";
            names[12] = "beta_underflow";
            names[13] = "tol_flushed_small";
            for (index = 0; index < 14; index = index + 1)
                run_case(names[index]);
            if (shape_bounded == 0)
                fail("no zero-iteration solve bounded the cycle fields of a later one");
        end
    endtask

    task automatic test_bad_packets;
        string names [0:5];
        integer index;
        integer window;
        begin
            names[0] = "bad_final_flag";
            names[1] = "extra_flag";
            names[2] = "camera_range";
            names[3] = "bad_length";
            names[4] = "unknown_type";
            names[5] = "no_config";
            for (index = 0; index < 6; index = index + 1) begin
                load_case(names[index]);
                for (window = 0; window < window_count; window = window + 1) begin
                    run_window(window);
                    if (window == 0 && status_code != 2)
                        fail($sformatf("%s ended with %s instead of CONFIG_ERROR",
                                       where_now(), status_name(status_code)));
                    if (ld_ready !== 1'b1)
                        fail($sformatf("ld_ready is not high after the status of %s", where_now()));
                end
                if (status_code == 2)
                    run_case("tiny_1x1x1");
            end
        end
    endtask

    // Every case here begins with a window that fails its checks, and
    // several_checks with three of them.
    task automatic test_window_checks;
        string names [0:16];
        integer index;
        integer window;
        begin
            names[0] = "start_only";
            names[1] = "tol_range";
            names[2] = "long_packet";
            names[3] = "missing_coupling";
            names[4] = "missing_landmarks";
            names[5] = "missing_cameras";
            names[6] = "missing_rhs";
            names[7] = "missing_list";
            names[8] = "few_flags";
            names[9] = "camera_index";
            names[10] = "several_checks";
            names[11] = "bad_final_flag";
            names[12] = "extra_flag";
            names[13] = "camera_range";
            names[14] = "bad_length";
            names[15] = "unknown_type";
            names[16] = "no_config";
            for (index = 0; index < 17; index = index + 1) begin
                load_case(names[index]);
                for (window = 0; window < window_count; window = window + 1) begin
                    run_window(window);
                    if ((window == 0 || window < window_count - 1) && status_code != 2)
                        fail($sformatf("%s ended with %s instead of CONFIG_ERROR",
                                       where_now(), status_name(status_code)));
                end
            end

            // the port forgets the configuration and the packets it received
            reset_in_packet("medium", 6, 10);
            first_window_after_reset("start_only");

            // and a packet error from before the reset
            reset_in_packet("unknown_type", 4, 3);
            first_window_after_reset("missing_rhs");
        end
    endtask

    // Reset after some payload beats of the first packet of a type in
    // window 0 of a case. Beats stay offered, so e0 and e1 can take two more.
    task automatic reset_in_packet(input string name, input integer packet_type, input integer beats);
        integer header;
        begin
            load_case(name);
            header = find_header(0, packet_type);
            if (header < 0)
                fail($sformatf("%s has no packet of type %0d", name, packet_type));
            start_window(0);
            while (load_next < header + 1 + beats) begin
                tick;
                check_window_time;
            end
            $display("[%0d] reset after %0d payload beats of packet type %0d in %s",
                     cycle, beats, packet_type, name);
            apply_reset;
            if (reset_transfers > 2)
                fail($sformatf("%0d load beats transferred during the reset", reset_transfers));
        end
    endtask

    task automatic first_window_after_reset(input string name);
        integer window;
        begin
            load_case(name);
            start_window(0);
            tick;
            tick;
            tick;
            check_release_edge($sformatf("first beat of %s", name));
            finish_window;
            if (status_code != 2)
                fail($sformatf("%s ended with %s instead of CONFIG_ERROR", where_now(), status_name(status_code)));
            for (window = 1; window < window_count; window = window + 1)
                run_window(window);
        end
    endtask

    task automatic test_backpressure;
        begin
            load_gap_percent = 25;
            ready_percent = 60;
            hold_after_beats = 5;
            run_case("medium");
            if (hold_valid_cycles == 0)
                fail("res_ready was held low with no result beat offered");
            $display("[%0d] res_ready held low for 200 cycles, a beat offered in %0d of them",
                     cycle, hold_valid_cycles);

            // hold with two solution beats left, so the status beat queues behind them
            load_case("cap_one");
            hold_after_beats = window_cameras[0] - 2;
            hold_valid_cycles = 0;
            run_window(0);
            if (hold_valid_cycles == 0)
                fail("res_ready was held low before the last solution beat with no beat offered");
            $display("[%0d] res_ready held low for 200 cycles with two solution beats left", cycle);
        end
    endtask

    task automatic test_reset_load;
        integer coupling_start;
        begin
            load_case("workload_full");
            if (coupling_header[0] < 0)
                fail("workload_full has no coupling packet");
            coupling_start = coupling_header[0] + 1;
            start_window(0);
            while (load_next < coupling_start + 1000 || ld_ready !== 1'b1) begin
                tick;
                check_window_time;
                if (load_next > coupling_start + 1000)
                    fail("missed the reset point in the coupling packet");
            end
            $display("[%0d] reset after %0d beats of the coupling packet", cycle, load_next - coupling_start);
            apply_reset;
            if (reset_transfers > 2)
                fail($sformatf("%0d load beats transferred during the reset", reset_transfers));

            load_case("medium");
            start_window(0);
            tick;
            tick;
            tick;
            check_release_edge("first beat of medium");
            finish_window;
        end
    endtask

    task automatic test_reset_solve;
        begin
            load_case("medium");
            start_window(0);
            while (load_next < load_stop) begin
                tick;
                check_window_time;
            end
            repeat (2000) begin
                tick;
                if (first_offer_cycle >= 0)
                    fail("medium offered a result within 2,000 cycles of its start, before the reset");
            end
            $display("[%0d] reset 2,000 cycles into the solve of medium", cycle);
            apply_reset;

            load_case("tiny_1x1x1");
            start_window(0);
            tick;
            tick;
            tick;
            check_release_edge("configuration beat of tiny_1x1x1");
            finish_window;
            idle(50);
        end
    endtask

    task automatic test_reset_output;
        begin
            // reset while a solution beat waits
            load_case("medium");
            start_window(0);
            hold_after_beats = 10;
            while (ready_hold == 0) begin
                tick;
                check_window_time;
            end
            repeat (100)
                tick;
            if (res_valid !== 1'b1)
                fail("no solution beat offered while res_ready is held low");
            $display("[%0d] reset with %0d solution beats of medium accepted and the next one offered",
                     cycle, window_result_beats);
            apply_reset;
            while (ready_hold > 0)
                tick;
            idle(50);
            run_case("tiny_1x1x1");

            // reset while the status beat waits
            load_case("medium");
            start_window(0);
            stop_before_status = 1'b1;
            while (!(expect_next == expect_stop - 1 && res_valid === 1'b1)) begin
                tick;
                check_window_time;
            end
            repeat (10)
                tick;
            if (res_data[255:248] !== 8'h02)
                fail("the beat held before the reset is not the status beat");
            $display("[%0d] reset while the status beat of medium is offered", cycle);
            apply_reset;
            stop_before_status = 1'b0;
            idle(50);
            run_case("tiny_1x1x1");
        end
    endtask

    // run
    initial begin
        rst_drive = 1'b0;
        rst_n = 1'b0;
        ld_valid = 1'b0;
        ld_data = 256'd0;
        ld_last = 1'b0;
        res_ready = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;

        cycle = 0;
        edge_ns = 0.0;
        low_edges = 0;
        high_edges = 0;
        reset_acted = 1'b0;
        release_pending = 1'b0;
        release_edge = -1;
        reset_transfers = 0;
        load_next = 0;
        load_stop = 0;
        load_gap_percent = 0;
        load_in_packet = 1'b0;
        load_packet_type = 8'h00;
        load_beat_total = 0;
        expect_next = 0;
        expect_stop = 0;
        ready_percent = 0;
        ready_hold = 0;
        hold_after_beats = 0;
        hold_valid_cycles = 0;
        stop_before_status = 1'b0;
        result_beat_total = 0;
        window_index = 0;
        window_first_cycle = 0;
        window_limit = 0;
        window_load_beats = 0;
        window_result_beats = 0;
        solving = 1'b0;
        results_pending = 1'b0;
        start_cycle = 0;
        first_offer_cycle = -1;
        status_code = -1;
        status_checks = 0;
        status_lanes = 0;
        run_lanes = -1;
        measured_solve_cycles = 0;
        shape_count = 0;
        shape_bounded = 0;
        case_name = "";

        if (!$value$plusargs("test=%s", test_name))
            fail("no +test= given");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h9E3779B9 ^ seed;
        if (random_state == 0)
            random_state = 32'h1;
        if (!$value$plusargs("cases=%s", cases_dir))
            cases_dir = "tests/cases";
        if (!$value$plusargs("max_cycles=%d", cycle_limit))
            cycle_limit = 2000000;
        if (period_ns <= 0.0)
            fail("+period_ns must be positive");
        $display("[0] test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

        // power-on reset, no outputs judged before e1. The design's assertions
        // start once the reset has reached every unit, because the state before
        // it is whatever the flops powered up with.
        $assertoff(0, dut);
        repeat (8)
            tick;
        $asserton(0, dut);
        rst_drive = 1'b1;
        repeat (2)
            tick;
        ready_percent = 100;

        if (test_name == "workload") begin
            test_workload;
        end else if (test_name == "two_windows") begin
            run_case("two_windows");
            run_case("medium");
        end else if (test_name == "pipeline_edges") begin
            run_case("tiny_1x1x1");
            run_case("three_landmarks");
            run_case("odd_landmarks");
            run_case("single_obs_full");
        end else if (test_name == "alternating") begin
            run_case("alternating");
            $display("FIGURE alternating_iteration_cycles %0d", status_longest);
        end else if (test_name == "stop_rules") begin
            test_stop_rules;
        end else if (test_name == "bad_packets") begin
            test_bad_packets;
        end else if (test_name == "window_checks") begin
            test_window_checks;
        end else if (test_name == "backpressure") begin
            test_backpressure;
        end else if (test_name == "reset_load") begin
            test_reset_load;
        end else if (test_name == "reset_solve") begin
            test_reset_solve;
        end else if (test_name == "reset_output") begin
            test_reset_output;
        end else if (test_name == "random_traffic") begin
            load_gap_percent = 40;
            ready_percent = 35;
            run_case("medium");
        end else begin
            fail($sformatf("unknown test %s", test_name));
        end

        load_gap_percent = 0;
        ready_percent = 100;
        idle(20);
        $display("[%0d] %0d load beats and %0d result beats transferred", cycle, load_beat_total, result_beat_total);
        $display("BENCH PASS");
        $finish;
    end

endmodule
