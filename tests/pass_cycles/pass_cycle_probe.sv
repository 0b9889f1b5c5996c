// Landmark-pass cycles and inverse jobs of every iteration, bound into the sequencer

module pass_cycle_probe #(
    parameter LANES = 6
) (
    input wire        clk,
    input wire        rst,
    input wire [4:0]  phase,
    input wire        solve_start,
    input wire [5:0]  cfg_cameras,
    input wire [8:0]  cfg_landmarks,
    input wire        job_valid,
    input wire        job_ready,
    input wire [1:0]  job_kind,
    input wire [15:0] job_tag
);

    localparam [4:0] PH_PASS = 5'd6;
    localparam [4:0] PH_DRAIN = 5'd7;
    localparam [1:0] KIND_ROW3 = 2'd1;
    localparam [2:0] OP_GATHER = 3'd0;
    localparam [2:0] OP_INVERSE = 3'd1;

    // The budget gives a full-window pass 3,072 + 384 + 3,072 = 6,528 cycles
    // at six lanes, and unpacked inverses (512 jobs, not 384) would add 128, so
    // the pass must stay under 6,656 cycles, which unpacked inverses can't do
    // even without a stall.
    localparam integer UNPACKED_JOBS = 3072 + 512 + 3072;
    localparam integer DEFAULT_PASS_LIMIT = (UNPACKED_JOBS * 6 + LANES - 1) / LANES - 1;

    integer pass_limit;
    integer inverse_limit;
    bit     inverse_limit_given;

    initial begin
        if (!$value$plusargs("pass_cycle_limit=%d", pass_limit))
            pass_limit = DEFAULT_PASS_LIMIT;
        inverse_limit_given = $value$plusargs("inverse_job_limit=%d", inverse_limit);
        $display("pass probe in %m at %0d lanes, full-window pass limit %0d cycles", LANES, pass_limit);
    end

    // Counts of the current iteration
    integer window;
    integer iteration;
    integer pass_cycles;
    integer drain_cycles;
    integer inverse_jobs;
    integer gather_jobs;
    integer stray_inverse_jobs;
    reg [4:0] previous_phase;

    // Figures over every full-window iteration
    integer full_passes;
    integer longest_pass;
    integer most_inverse_jobs;

    wire job_transfer = job_valid & job_ready;
    wire inverse_job = job_transfer & (job_kind == KIND_ROW3) & (job_tag[15:13] == OP_INVERSE);
    wire gather_job = job_transfer & (job_tag[15:13] == OP_GATHER);
    wire in_pass = (phase == PH_PASS) | (phase == PH_DRAIN);

    task automatic fail(input string reason);
        begin
            $display("PASS PROBE FAIL %s", reason);
            $fatal(1);
        end
    endtask

    task automatic judge;
        integer landmarks;
        integer observations;
        integer expected_inverse;
        integer allowed_inverse;
        bit     full;
        begin
            landmarks = int'(cfg_landmarks);
            observations = gather_jobs / 3;
            expected_inverse = (3 * landmarks + 1) / 2;
            allowed_inverse = inverse_limit_given ? inverse_limit : expected_inverse;
            full = (cfg_cameras == 6'd32) && (landmarks == 256) && (observations == 1024);
            $display("pass probe: window %0d iteration %0d, %0d cameras, %0d landmarks, %0d observations, pass %0d cycles, drain %0d cycles, %0d inverse jobs",
                     window, iteration, cfg_cameras, landmarks, observations, pass_cycles, drain_cycles, inverse_jobs);

            if (inverse_jobs > allowed_inverse)
                fail($sformatf("window %0d iteration %0d issued %0d inverse jobs for %0d landmarks, limit %0d",
                     window, iteration, inverse_jobs, landmarks, allowed_inverse));
            if (inverse_jobs < expected_inverse)
                fail($sformatf("window %0d iteration %0d saw %0d inverse jobs, %0d needed for %0d landmarks",
                     window, iteration, inverse_jobs, expected_inverse, landmarks));
            if (stray_inverse_jobs != 0)
                fail($sformatf("%0d inverse jobs outside the landmark pass", stray_inverse_jobs));

            if (full) begin
                full_passes = full_passes + 1;
                if (pass_cycles > longest_pass)
                    longest_pass = pass_cycles;
                if (inverse_jobs > most_inverse_jobs)
                    most_inverse_jobs = inverse_jobs;
                if (pass_cycles > pass_limit)
                    fail($sformatf("window %0d iteration %0d took %0d cycles in the landmark pass, limit %0d",
                         window, iteration, pass_cycles, pass_limit));
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            window = 0;
            iteration = 0;
            pass_cycles = 0;
            drain_cycles = 0;
            inverse_jobs = 0;
            gather_jobs = 0;
            stray_inverse_jobs = 0;
            previous_phase = 5'd0;
            full_passes = 0;
            longest_pass = 0;
            most_inverse_jobs = 0;
        end else begin
            if (solve_start) begin
                window = window + 1;
                iteration = 0;
            end

            // pass entry
            if ((phase == PH_PASS) && (previous_phase != PH_PASS)) begin
                iteration = iteration + 1;
                pass_cycles = 0;
                drain_cycles = 0;
                inverse_jobs = 0;
                gather_jobs = 0;
            end

            // cycles and jobs
            if (phase == PH_PASS)
                pass_cycles = pass_cycles + 1;
            if (phase == PH_DRAIN)
                drain_cycles = drain_cycles + 1;
            if (inverse_job && in_pass)
                inverse_jobs = inverse_jobs + 1;
            if (inverse_job && !in_pass)
                stray_inverse_jobs = stray_inverse_jobs + 1;
            if (gather_job && in_pass)
                gather_jobs = gather_jobs + 1;

            // The lanes are empty when the drain ends, so every job of the
            // pass has been counted by then.
            if ((previous_phase == PH_DRAIN) && (phase != PH_DRAIN))
                judge;

            previous_phase = phase;
        end
    end

    final begin
        $display("pass probe: %0d full-window passes", full_passes);
        $display("FIGURE pass_cycles %0d", longest_pass);
        $display("FIGURE inverse_jobs %0d", most_inverse_jobs);
        $display("FIGURE pass_cycle_limit %0d", pass_limit);
    end

endmodule

bind pcg_sequencer pass_cycle_probe #(
    .LANES (LANES)
) u_pass_cycle_probe (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .solve_start   (solve_start),
    .cfg_cameras   (cfg_cameras),
    .cfg_landmarks (cfg_landmarks),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_kind      (job_kind),
    .job_tag       (job_tag)
);
