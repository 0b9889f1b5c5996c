// Unit testbench of the load port, the result port and the memory wrappers.
// The directed tests run by default. With +load=FILE +expect=FILE the
// testbench streams a case's load beats instead and checks start_ok and the
// check field at every start against the status that the case expects.
module ports_tb;

    // Clock and edge count
    logic clk = 1'b0;

    always #5 clk = ~clk;

    // Rising edges seen so far, so the next rising edge has this index
    int edge_index = 0;
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("ERROR near edge %0d: %s", edge_index, message);
    endfunction

    function automatic logic [255:0] random_word();
        /*verilator no_inline_task*/
        logic [255:0] word;
        for (int part = 0; part < 8; part++)
            word[32 * part +: 32] = $urandom;
        return word;
    endfunction

    // A result beat {last, data} of the given type with random contents
    function automatic logic [256:0] result_beat(logic last, logic [7:0] beat_type);
        /*verilator no_inline_task*/
        logic [255:0] word;
        word = random_word();
        word[255:248] = beat_type;
        return {last, word};
    endfunction

    // Design under test
    logic         rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         ld_valid = 1'b0;
    logic [255:0] ld_data = '0;
    logic         ld_last = 1'b0;
    logic         beat_valid = 1'b0;
    logic [255:0] beat_data = '0;
    logic         beat_last = 1'b0;
    logic         res_ready = 1'b0;

    wire          reset_first;
    wire          rst_load;
    wire          rst_result;
    wire          rst_memories;
    wire          ld_ready;
    wire          wr_valid;
    wire [4:0]    wr_memory;
    wire [7:0]    wr_address;
    wire [255:0]  wr_triad0_data;
    wire [255:0]  wr_triad1_data;
    wire [255:0]  wr_triad2_data;
    wire [191:0]  wr_landmark_data;
    wire [255:0]  wr_camera_data;
    wire [191:0]  wr_vector_data;
    wire [31:0]   wr_list_data;
    reg  [255:0]  wr_data;
    wire [5:0]    cfg_cameras;
    wire [8:0]    cfg_landmarks;
    wire [10:0]   cfg_observations;
    wire [15:0]   cfg_cap;
    wire [31:0]   cfg_tol;
    wire          start_valid;
    wire          start_ok;
    wire [8:0]    start_checks;
    wire          window_done;
    wire          beat_ready;
    wire          res_valid;
    wire [255:0]  res_data;
    wire          res_last;

    pcg_reset_stage u_reset_load (
        .clk       (clk),
        .reset_in  (reset_first),
        .reset_out (rst_load)
    );

    pcg_reset_stage u_reset_result (
        .clk       (clk),
        .reset_in  (reset_first),
        .reset_out (rst_result)
    );

    pcg_reset_stage u_reset_memories (
        .clk       (clk),
        .reset_in  (reset_first),
        .reset_out (rst_memories)
    );

    pcg_load_port u_load (
        .clk              (clk),
        .rst              (rst_load),
        .scan_en          (scan_en),
        .rst_n            (rst_n),
        .reset_first      (reset_first),
        .ld_valid         (ld_valid),
        .ld_ready         (ld_ready),
        .ld_data          (ld_data),
        .ld_last          (ld_last),
        .wr_valid         (wr_valid),
        .wr_memory        (wr_memory),
        .wr_address       (wr_address),
        .wr_triad0_data   (wr_triad0_data),
        .wr_triad1_data   (wr_triad1_data),
        .wr_triad2_data   (wr_triad2_data),
        .wr_landmark_data (wr_landmark_data),
        .wr_camera_data   (wr_camera_data),
        .wr_vector_data   (wr_vector_data),
        .wr_list_data     (wr_list_data),
        .cfg_cameras      (cfg_cameras),
        .cfg_landmarks    (cfg_landmarks),
        .cfg_observations (cfg_observations),
        .cfg_cap          (cfg_cap),
        .cfg_tol          (cfg_tol),
        .start_valid      (start_valid),
        .start_ok         (start_ok),
        .start_checks     (start_checks),
        .window_done      (window_done)
    );

    // The write data that the addressed memory sees, from its group's register
    always @* begin
        if (wr_memory <= 5'd2)
            wr_data = wr_triad0_data;
        else if (wr_memory <= 5'd5)
            wr_data = wr_triad1_data;
        else if (wr_memory <= 5'd8)
            wr_data = wr_triad2_data;
        else if (wr_memory == 5'd9)
            wr_data = {64'd0, wr_landmark_data};
        else if (wr_memory <= 5'd14)
            wr_data = wr_camera_data;
        else if (wr_memory <= 5'd16)
            wr_data = {64'd0, wr_vector_data};
        else
            wr_data = {224'd0, wr_list_data};
    end

    // Bits of a beat that reach each memory: 192 for the landmark inverses, 32 for the list
    function automatic logic [255:0] write_width(input logic [4:0] memory);
        if (memory == 5'd9)
            return {64'd0, {192{1'b1}}};
        else if (memory == 5'd17)
            return {224'd0, {32{1'b1}}};
        else
            return {256{1'b1}};
    endfunction


    pcg_result_port u_result (
        .clk         (clk),
        .rst         (rst_result),
        .reset_first (reset_first),
        .scan_en     (scan_en),
        .beat_valid  (beat_valid),
        .beat_ready  (beat_ready),
        .beat_data   (beat_data),
        .beat_last   (beat_last),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .res_last    (res_last),
        .window_done (window_done)
    );

    // Memory wrappers
    logic [2:0]   coupling_ce = '0;
    logic [2:0]   coupling_we = '0;
    logic [7:0]   coupling_address = '0;
    logic [767:0] coupling_write_data = '0;
    logic [1:0]   coupling_slot = '0;
    wire  [575:0] coupling_field;
    logic         landmark_ce = 1'b0;
    logic         landmark_we = 1'b0;
    logic [7:0]   landmark_address = '0;
    logic [63:0]  landmark_write_data = '0;
    wire  [63:0]  landmark_read_data;
    logic         camera_ce = 1'b0;
    logic         camera_we = 1'b0;
    logic [5:0]   camera_address = '0;
    logic [255:0] camera_write_data = '0;
    wire  [255:0] camera_read_data;
    logic         list_ce = 1'b0;
    logic         list_we = 1'b0;
    logic [7:0]   list_address = '0;
    logic [31:0]  list_write_data = '0;
    wire  [31:0]  list_read_data;

    memory_harness u_memories (
        .clk                 (clk),
        .rst                 (rst_memories),
        .scan_en             (scan_en),
        .coupling_ce         (coupling_ce),
        .coupling_we         (coupling_we),
        .coupling_address    (coupling_address),
        .coupling_write_data (coupling_write_data),
        .coupling_slot       (coupling_slot),
        .coupling_field      (coupling_field),
        .landmark_ce         (landmark_ce),
        .landmark_we         (landmark_we),
        .landmark_address    (landmark_address),
        .landmark_write_data (landmark_write_data),
        .landmark_read_data  (landmark_read_data),
        .camera_ce           (camera_ce),
        .camera_we           (camera_we),
        .camera_address      (camera_address),
        .camera_write_data   (camera_write_data),
        .camera_read_data    (camera_read_data),
        .list_ce             (list_ce),
        .list_we             (list_we),
        .list_address        (list_address),
        .list_write_data     (list_write_data),
        .list_read_data      (list_read_data)
    );

    // Load beats with what each one must cause
    typedef struct packed {
        logic         last;
        logic [255:0] data;
        logic         writes;
        logic [4:0]   memory;
        logic [7:0]   address;
        logic [255:0] write_data;
        logic         start;
        logic         start_ok;
        logic         checks_known;
        logic [8:0]   start_checks;
    } load_beat_t;

    typedef struct packed {
        logic [4:0]   memory;
        logic [7:0]   address;
        logic [255:0] data;
        logic [31:0]  accepted;
    } write_t;

    typedef struct packed {
        logic         ok;
        logic         checks_known;
        logic [8:0]   checks;
        logic [31:0]  accepted;
    } start_t;

    load_beat_t current_beat;
    write_t     write_queue[$];
    start_t     start_queue[$];
    logic       presenting = 1'b0;
    logic       load_accepted = 1'b0;
    int         load_gap_percent = 0;
    logic       check_writes = 1'b1;

    // Result beats as {last, data}
    logic [256:0] source_queue[$];
    logic [256:0] current_result;
    logic [256:0] result_expect[$];
    logic         source_presenting = 1'b0;
    logic         source_accepted = 1'b0;
    int           source_gap_percent = 0;
    int           sink_ready_percent = 100;
    logic         core_queue[$];

    // Counts and traces, indexed by edge
    int accepted_beats = 0;
    int writes_seen = 0;
    int starts_seen = 0;
    int results_seen = 0;
    int first_result_edge = -1;
    int last_result_edge = -1;
    int last_start_accept = -1;
    bit ready_trace[int];
    bit accept_trace[int];
    bit result_valid_trace[int];
    bit write_trace[int];

    // Load stream driver
    always @(negedge clk) begin
        if (presenting && load_accepted)
            presenting = 1'b0;
        if (!presenting && packets.beats.size() != 0 && $urandom_range(99) >= load_gap_percent) begin
            current_beat = packets.beats.pop_front();
            presenting = 1'b1;
        end
        if (presenting) begin
            ld_valid = 1'b1;
            ld_data = current_beat.data;
            ld_last = current_beat.last;
        end else begin
            // Idle pins carry a start header to show that it is ignored
            ld_valid = 1'b0;
            ld_data = random_word();
            ld_data[7:0] = 8'h07;
            ld_last = 1'b1;
        end
    end

    // Result stream source and sink
    always @(negedge clk) begin
        if (source_presenting && source_accepted)
            source_presenting = 1'b0;
        if (!source_presenting && source_queue.size() != 0 && $urandom_range(99) >= source_gap_percent) begin
            current_result = source_queue.pop_front();
            source_presenting = 1'b1;
        end
        beat_valid = source_presenting;
        beat_last = source_presenting ? current_result[256] : 1'b0;
        beat_data = source_presenting ? current_result[255:0] : random_word();
        res_ready = $urandom_range(99) < sink_ready_percent;
    end

    // Stand-in for the core: answer every start with a result
    always @(negedge clk) begin
        if (core_queue.size() != 0) begin
            logic ok;
            logic [255:0] status;
            ok = core_queue.pop_front();
            if (ok) begin
                for (int camera = 0; camera < cfg_cameras; camera++) begin
                    logic [255:0] solution;
                    solution = random_word();
                    solution[255:192] = {8'h01, 8'(camera), 48'd0};
                    source_queue.push_back({camera == int'(cfg_cameras) - 1, solution});
                end
            end
            status = '0;
            status[255:248] = 8'h02;
            status[3:0] = ok ? 4'd0 : 4'd2;
            source_queue.push_back({1'b1, status});
        end
    end

    // Reference for ld_ready
    int   model_edges = 0;
    logic model_reset_first;
    logic model_ready;
    logic model_solving;

    // Monitor, sampling the values that each rising edge sees
    always @(posedge clk) begin
        logic   load_accept;
        logic   start_accept;
        logic   status_transfer;
        write_t write;
        start_t start;

        load_accept = ld_valid & ld_ready;
        load_accepted <= load_accept;
        source_accepted <= beat_valid & beat_ready;
        status_transfer = res_valid & res_ready & (res_data[255:248] == 8'h02);
        ready_trace[edge_index] = ld_ready;
        accept_trace[edge_index] = load_accept;
        result_valid_trace[edge_index] = res_valid;
        write_trace[edge_index] = wr_valid;

        // ld_ready against the interface's rules
        if (model_edges >= 2 && ld_ready !== model_ready)
            fail($sformatf("ld_ready is %b, expected %b", ld_ready, model_ready));
        start_accept = load_accept & presenting & current_beat.start;
        if (model_reset_first) begin
            model_ready = 1'b0;
            model_solving = 1'b0;
        end else begin
            model_solving = start_accept | (model_solving & ~status_transfer);
            model_ready = ~model_solving;
        end
        model_reset_first = ~rst_n;
        model_edges++;

        // Outputs count from edge 3, when the reset at time 0 has cleared
        // every register behind the ports
        if (edge_index >= 3) begin
            // Accepted load beats
            if (load_accept) begin
                accepted_beats++;
                if (!presenting)
                    fail("a load beat was accepted while none was offered");
                if (current_beat.writes)
                    write_queue.push_back('{current_beat.memory, current_beat.address, current_beat.write_data, 32'(edge_index)});
                if (current_beat.start) begin
                    start_queue.push_back('{current_beat.start_ok, current_beat.checks_known,
                                           current_beat.start_checks, 32'(edge_index)});
                    last_start_accept = edge_index;
                end
            end

            // Write bus
            if (wr_valid) begin
                writes_seen++;
                if (check_writes) begin
                    if (write_queue.size() == 0) begin
                        fail($sformatf("unexpected write, memory %0d address %0d", wr_memory, wr_address));
                    end else begin
                        write = write_queue.pop_front();
                        if (wr_memory !== write.memory || wr_address !== write.address)
                            fail($sformatf("write to memory %0d address %0d, expected memory %0d address %0d",
                                           wr_memory, wr_address, write.memory, write.address));
                        else if (wr_data !== (write.data & write_width(wr_memory)))
                            fail($sformatf("write to memory %0d address %0d carries other data",
                                           wr_memory, wr_address));
                        if (edge_index != write.accepted + 3)
                            fail($sformatf("write of the beat accepted on edge %0d is taken on edge %0d",
                                           write.accepted, edge_index));
                    end
                end
            end

            // Start handover
            if (start_valid) begin
                starts_seen++;
                if (wr_valid)
                    fail("start_valid while the write bus is busy");
                if (check_writes && write_queue.size() != 0)
                    fail("start_valid before every write of the window left the bus");
                if (start_queue.size() == 0) begin
                    fail("unexpected start_valid");
                end else begin
                    start = start_queue.pop_front();
                    if (edge_index != start.accepted + 3)
                        fail($sformatf("start_valid for the start accepted on edge %0d seen on edge %0d",
                                       start.accepted, edge_index));
                    if (start_ok !== start.ok)
                        fail($sformatf("start_ok is %b, expected %b", start_ok, start.ok));

                    // The directed tests know only whether a start passes, so they check
                    // that the field is clear exactly then; the cases give every bit.
                    if (start.checks_known && start_checks !== start.checks)
                        fail($sformatf("start_checks is %h, expected %h", start_checks, start.checks));
                    if (!start.checks_known && (start_checks === 9'd0) !== start.ok)
                        fail($sformatf("start_checks is %h with start_ok expected %b", start_checks, start.ok));
                end
                core_queue.push_back(start_ok);
            end

            // Result stream
            if (beat_valid & beat_ready & ~rst_result)
                result_expect.push_back({beat_last, beat_data});
            if (res_valid & res_ready) begin
                results_seen++;
                if (first_result_edge < 0)
                    first_result_edge = edge_index;
                last_result_edge = edge_index;
                if (result_expect.size() == 0)
                    fail("unexpected result beat");
                else if ({res_last, res_data} !== result_expect.pop_front())
                    fail("result beat out of order or changed");
            end
            if (window_done !== status_transfer)
                fail($sformatf("window_done is %b on a status transfer of %b", window_done, status_transfer));

            // Everything in flight behind a port is dropped on the edge that
            // clears that port
            if (rst_result)
                result_expect.delete();
            if (rst_load) begin
                write_queue.delete();
                start_queue.delete();
            end
        end

        edge_index++;
    end

    // A result beat that waits stays unchanged
    logic         hold_pending = 1'b0;
    logic [256:0] hold_beat;

    always @(posedge clk) begin
        if (edge_index >= 3 && hold_pending && (res_valid !== 1'b1 || {res_last, res_data} !== hold_beat))
            fail("res_valid dropped or the beat changed while res_ready was low");
        hold_pending <= res_valid & ~res_ready & ~reset_first & ~rst_result;
        hold_beat <= {res_last, res_data};
    end

    // Packet types
    localparam [7:0] TYPE_CONFIG = 8'h01;
    localparam [7:0] TYPE_COUPLING = 8'h02;
    localparam [7:0] TYPE_LANDMARK = 8'h03;
    localparam [7:0] TYPE_CAMERA = 8'h04;
    localparam [7:0] TYPE_RHS = 8'h05;
    localparam [7:0] TYPE_LIST = 8'h06;
    localparam [7:0] TYPE_START = 8'h07;

    // Load beats to send, built from the window as the sender sees it. A class
    // keeps the builders out of line, which keeps the compiled testbench small.
    class window_builder;
        load_beat_t beats[$];
        logic       configured = 1'b0;
        int         cameras = 1;
        int         landmarks = 1;
        int         observations = 1;
        logic [7:0] entries [0:1023];

        static function logic [255:0] random_word();
            logic [255:0] word;
            for (int part = 0; part < 8; part++)
                word[32 * part +: 32] = $urandom;
            return word;
        endfunction

        function int list_words();
            return (observations + 3) / 4;
        endfunction

        function void push_beat(logic last, logic [255:0] data);
            beats.push_back('{last, data, 1'b0, 5'd0, 8'd0, 256'd0, 1'b0, 1'b0, 1'b0, 9'd0});
        endfunction

        function logic [255:0] header(logic [7:0] packet_type);
            logic [255:0] data;
            data = random_word();
            data[7:0] = packet_type;
            return data;
        endfunction

        function void push_config(int new_cameras, int new_landmarks, int new_observations,
                                  logic [15:0] cap = 16'd20, logic [31:0] tol = 32'h3a83126f,
                                  int extra = 0);
            logic [255:0] data;
            data = header(TYPE_CONFIG);
            data[23:16] = 8'(new_cameras);
            data[40:32] = 9'(new_landmarks);
            data[58:48] = 11'(new_observations);
            data[79:64] = cap;
            data[127:96] = tol;
            push_beat(extra == 0, data);
            for (int beat = 1; beat <= extra; beat++)
                push_beat(beat == extra, random_word());
            configured = 1'b1;
            cameras = new_cameras;
            landmarks = new_landmarks;
            observations = new_observations;
        endfunction

        function int payload_length(logic [7:0] packet_type);
            case (packet_type)
                TYPE_COUPLING: return 9 * list_words();
                TYPE_LANDMARK: return landmarks;
                TYPE_CAMERA:   return 6 * cameras;
                TYPE_RHS:      return cameras;
                default:       return list_words();
            endcase
        endfunction

        // A data packet of the given length, or of its own length when negative
        function void push_data(logic [7:0] packet_type, int count = -1);
            int length;
            length = payload_length(packet_type);
            if (count < 0)
                count = length;
            push_beat(count == 0, header(packet_type));
            for (int beat = 0; beat < count; beat++) begin
                logic [255:0] data;
                logic [4:0]   memory;
                logic [7:0]   address;
                logic [255:0] write_data;
                data = random_word();
                if (packet_type == TYPE_LIST && beat < 256)
                    data[31:0] = {entries[4 * beat + 3], entries[4 * beat + 2],
                                  entries[4 * beat + 1], entries[4 * beat]};
                write_data = data;
                case (packet_type)
                    TYPE_COUPLING: begin
                        memory = 5'(beat % 9);
                        address = 8'(beat / 9);
                    end
                    TYPE_LANDMARK: begin
                        memory = 5'd9;
                        address = 8'(beat);
                    end
                    TYPE_CAMERA: begin
                        memory = 5'(12 + (beat % 6) % 3);
                        address = 8'(2 * (beat / 6) + (beat % 6) / 3);
                    end
                    TYPE_RHS: begin
                        memory = 5'd16;
                        address = 8'(32 + beat);
                        write_data[255:192] = '0;
                    end
                    default: begin
                        memory = 5'd17;
                        address = 8'(beat);
                    end
                endcase
                beats.push_back('{beat == count - 1, data, configured && beat < length,
                                  memory, address, write_data, 1'b0, 1'b0, 1'b0, 9'd0});
            end
        endfunction

        function void mark_start(logic ok, logic checks_known = 1'b0, logic [8:0] checks = 9'd0);
            beats[beats.size() - 1].start = 1'b1;
            beats[beats.size() - 1].start_ok = ok;
            beats[beats.size() - 1].checks_known = checks_known;
            beats[beats.size() - 1].start_checks = checks;
        endfunction

        function void push_start(logic ok, int extra = 0);
            push_beat(extra == 0, header(TYPE_START));
            for (int beat = 1; beat <= extra; beat++)
                push_beat(beat == extra, random_word());
            mark_start(ok);
            configured = 1'b0;
        endfunction

        // A list in landmark order with random group sizes and camera
        // indices below C. Entries at and past O are random.
        function void make_list(int list_cameras, int list_landmarks, int list_observations);
            int spare;
            int position;
            spare = list_observations - list_landmarks;
            position = 0;
            for (int landmark = 0; landmark < list_landmarks; landmark++) begin
                int size;
                size = 1;
                if (landmark == list_landmarks - 1) begin
                    size += spare;
                end else if (spare > 0) begin
                    int more;
                    more = $urandom_range(spare < 6 ? spare : 6);
                    size += more;
                    spare -= more;
                end
                for (int entry = 0; entry < size; entry++)
                    entries[position + entry] = {entry == size - 1, 7'($urandom_range(list_cameras - 1))};
                position += size;
            end
            for (int entry = list_observations; entry < 1024; entry++)
                entries[entry] = 8'($urandom);
        endfunction

        function void push_payloads();
            push_data(TYPE_COUPLING);
            push_data(TYPE_LANDMARK);
            push_data(TYPE_CAMERA);
            push_data(TYPE_RHS);
            push_data(TYPE_LIST);
        endfunction

        function void push_window(int new_cameras, int new_landmarks, int new_observations, logic ok = 1'b1);
            push_config(new_cameras, new_landmarks, new_observations);
            make_list(new_cameras, new_landmarks, new_observations);
            push_payloads();
            push_start(ok);
        endfunction
    endclass

    window_builder packets = new;

    // Waiting
    task automatic wait_idle(int limit = 20000);
        int waited;
        waited = 0;
        while (packets.beats.size() != 0 || presenting || write_queue.size() != 0 || start_queue.size() != 0
               || core_queue.size() != 0 || source_queue.size() != 0 || source_presenting
               || result_expect.size() != 0 || res_valid || !ld_ready) begin
            @(posedge clk);
            #1;
            waited++;
            if (waited > limit) begin
                fail("time-out waiting for the streams to drain");
                return;
            end
        end
        repeat (4) @(posedge clk);
        #1;
    endtask

    task automatic cycles(int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // Reset for a number of sampling edges, with e0 the next edge
    int reset_e0;
    int reset_f0;

    task automatic apply_reset(int length);
        reset_e0 = edge_index;
        rst_n = 1'b0;
        cycles(length);
        rst_n = 1'b1;
        reset_f0 = edge_index;
    endtask

    task automatic check_release(string name);
        cycles(3);
        if (ready_trace[reset_f0 + 1] !== 1'b0 || ready_trace[reset_f0 + 2] !== 1'b1)
            fail($sformatf("%s: ld_ready must rise on f1, seen %b before f1 and %b after it", name,
                           ready_trace[reset_f0 + 1], ready_trace[reset_f0 + 2]));
    endtask

    // Tests
    task automatic test_power_up();
        $display("test power_up");
        cycles(5);
        apply_reset(0);
        // The first beat is offered from f0 on and must transfer on f2
        packets.push_window(1, 1, 1);
        check_release("power-up");
        if (accept_trace[reset_f0] || accept_trace[reset_f0 + 1] || !accept_trace[reset_f0 + 2])
            fail("power-up: the first beat must transfer on f2");
        wait_idle();
    endtask

    task automatic test_config_fields();
        int cameras_list[5] = '{1, 7, 32, 31, 16};
        int landmarks_list[5] = '{1, 256, 100, 255, 2};
        int observations_list[5] = '{1, 1024, 1000, 257, 2};
        $display("test config_fields");
        for (int index = 0; index < 5; index++) begin
            logic [31:0] tol;
            logic [15:0] cap;
            tol = $urandom_range(32'h3f7fffff);
            cap = 16'($urandom);
            packets.push_config(cameras_list[index], landmarks_list[index], observations_list[index], cap, tol);
            wait_idle();
            if (int'(cfg_cameras) != cameras_list[index] || int'(cfg_landmarks) != landmarks_list[index]
                || int'(cfg_observations) != observations_list[index] || cfg_cap != cap || cfg_tol != tol)
                fail($sformatf("configuration fields %0d %0d %0d %0d %h", cfg_cameras, cfg_landmarks,
                               cfg_observations, cfg_cap, cfg_tol));
            if (u_load.config_valid !== 1'b1)
                fail("a configuration inside the ranges was refused");
        end
        packets.push_start(1'b0);
        wait_idle();
    endtask

    task automatic check_range(int cameras, int landmarks, int observations, logic [31:0] tol, logic ok);
        packets.push_config(cameras, landmarks, observations, 5, tol);
        wait_idle();
        if (u_load.config_valid !== ok)
            fail($sformatf("configuration C %0d L %0d O %0d tol %h: valid is %b, expected %b",
                           cameras, landmarks, observations, tol, u_load.config_valid, ok));
    endtask

    task automatic test_config_ranges();
        $display("test config_ranges");
        check_range(0, 1, 1, 32'h0, 1'b0);
        check_range(1, 1, 1, 32'h0, 1'b1);
        check_range(32, 1, 1, 32'h0, 1'b1);
        check_range(33, 1, 1, 32'h0, 1'b0);
        check_range(255, 1, 1, 32'h0, 1'b0);
        check_range(4, 0, 1, 32'h0, 1'b0);
        check_range(4, 256, 256, 32'h0, 1'b1);
        check_range(4, 257, 300, 32'h0, 1'b0);
        check_range(4, 511, 600, 32'h0, 1'b0);
        check_range(4, 10, 9, 32'h0, 1'b0);
        check_range(4, 10, 10, 32'h0, 1'b1);
        check_range(4, 10, 1024, 32'h0, 1'b1);
        check_range(4, 10, 1025, 32'h0, 1'b0);
        check_range(4, 10, 2047, 32'h0, 1'b0);
        check_range(4, 10, 20, 32'h80000000, 1'b1);
        check_range(4, 10, 20, 32'h00000001, 1'b1);
        check_range(4, 10, 20, 32'h80000001, 1'b1);
        check_range(4, 10, 20, 32'h3f7fffff, 1'b1);
        check_range(4, 10, 20, 32'h3f800000, 1'b0);
        check_range(4, 10, 20, 32'hbf800000, 1'b0);
        check_range(4, 10, 20, 32'hbdcccccd, 1'b0);
        check_range(4, 10, 20, 32'h80800000, 1'b0);
        check_range(4, 10, 20, 32'h7f800000, 1'b0);
        check_range(4, 10, 20, 32'hff800000, 1'b0);
        check_range(4, 10, 20, 32'h7fc00000, 1'b0);
        check_range(4, 10, 20, 32'hffc00000, 1'b0);
        check_range(4, 10, 20, 32'h7f800001, 1'b0);
        packets.push_start(1'b0);
        wait_idle();

        // End to end, with packets of the right length
        packets.push_config(3, 8, 7);
        packets.make_list(3, 7, 7);
        packets.push_payloads();
        packets.push_start(1'b0);
        packets.push_config(3, 8, 20, 5, 32'hbf000000);
        packets.make_list(3, 8, 20);
        packets.push_payloads();
        packets.push_start(1'b0);
        packets.push_config(3, 8, 20, 5, 32'h80000000);
        packets.make_list(3, 8, 20);
        packets.push_payloads();
        packets.push_start(1'b1);
        wait_idle();
    endtask

    task automatic test_good_windows();
        $display("test good_windows");
        packets.push_window(1, 1, 1);
        packets.push_window(2, 3, 6);
        packets.push_window(5, 9, 13);
        packets.push_window(32, 256, 1024);
        packets.push_window(32, 256, 256);
        packets.push_window(17, 40, 150);
        wait_idle(40000);

        // Packets in another order, one sent twice, with gaps in the stream
        load_gap_percent = 30;
        packets.push_config(6, 20, 77);
        packets.make_list(6, 20, 77);
        packets.push_data(TYPE_LIST);
        packets.push_data(TYPE_RHS);
        packets.push_data(TYPE_CAMERA);
        packets.push_data(TYPE_RHS);
        packets.push_data(TYPE_LANDMARK);
        packets.push_data(TYPE_COUPLING);
        packets.push_start(1'b1);
        wait_idle();
        load_gap_percent = 0;

        // The full window loads in one cycle a beat
        packets.push_window(32, 256, 1024);
        begin
            int first;
            int beats;
            first = edge_index;
            beats = packets.beats.size();
            wait_idle(40000);
            if (last_start_accept - first != beats - 1)
                fail($sformatf("a full window of %0d beats took %0d cycles", beats, last_start_accept - first + 1));
        end
    endtask

    task automatic test_packet_errors();
        $display("test packet_errors");

        // Unknown types inside a window
        for (int index = 0; index < 3; index++) begin
            logic [7:0] unknown;
            unknown = index == 0 ? 8'h00 : index == 1 ? 8'h08 : 8'hff;
            packets.push_config(2, 3, 6);
            packets.make_list(2, 3, 6);
            packets.push_data(TYPE_COUPLING);
            packets.push_beat(1'b0, packets.header(unknown));
            packets.push_beat(1'b1, packets.header(TYPE_START));
            packets.push_data(TYPE_LANDMARK);
            packets.push_data(TYPE_CAMERA);
            packets.push_data(TYPE_RHS);
            packets.push_data(TYPE_LIST);
            packets.push_start(1'b0);
        end

        // Data before any configuration, nothing is written
        packets.make_list(2, 3, 6);
        packets.push_payloads();
        packets.push_start(1'b0);

        // Too short and too long, for every data packet
        for (int packet = 0; packet < 5; packet++) begin
            for (int change = -1; change <= 1; change += 2) begin
                logic [7:0] bad_type;
                bad_type = 8'(TYPE_COUPLING + packet);
                packets.push_config(3, 5, 11);
                packets.make_list(3, 5, 11);
                for (int other = 0; other < 5; other++) begin
                    logic [7:0] packet_type;
                    packet_type = 8'(TYPE_COUPLING + other);
                    if (packet_type == bad_type)
                        packets.push_data(packet_type, packets.payload_length(packet_type) + change);
                    else
                        packets.push_data(packet_type);
                end
                packets.push_start(1'b0);
            end
        end

        // A data packet with no payload
        packets.push_config(3, 5, 11);
        packets.make_list(3, 5, 11);
        packets.push_payloads();
        packets.push_data(TYPE_RHS, 0);
        packets.push_start(1'b0);

        // A configuration longer than one beat, then one that clears the error
        packets.push_config(3, 5, 11, 20, 32'h3a83126f, 1);
        packets.make_list(3, 5, 11);
        packets.push_payloads();
        packets.push_start(1'b0);
        packets.push_config(3, 5, 11, 20, 32'h3a83126f, 2);
        packets.push_config(3, 5, 11);
        packets.make_list(3, 5, 11);
        packets.push_payloads();
        packets.push_start(1'b1);

        // An error, then a new configuration clears it
        packets.push_config(3, 5, 11);
        packets.push_data(TYPE_COUPLING, 3);
        packets.push_config(3, 5, 11);
        packets.make_list(3, 5, 11);
        packets.push_payloads();
        packets.push_start(1'b1);

        // Start packets of two and three beats: the start is the last beat
        packets.push_config(3, 5, 11);
        packets.make_list(3, 5, 11);
        packets.push_payloads();
        packets.push_start(1'b0, 1);
        packets.push_config(3, 5, 11);
        packets.make_list(3, 5, 11);
        packets.push_payloads();
        packets.push_start(1'b0, 2);

        // A missing packet
        for (int packet = 0; packet < 5; packet++) begin
            packets.push_config(3, 5, 11);
            packets.make_list(3, 5, 11);
            for (int other = 0; other < 5; other++)
                if (other != packet)
                    packets.push_data(8'(TYPE_COUPLING + other));
            packets.push_start(1'b0);
        end

        // A start clears the window: data without a new configuration fails
        packets.push_window(3, 5, 11);
        packets.make_list(3, 5, 11);
        packets.push_payloads();
        packets.push_start(1'b0);
        packets.push_start(1'b0);
        packets.push_window(3, 5, 11);
        wait_idle(40000);
    endtask

    task automatic push_list_window(int cameras, int landmarks, int observations, logic ok);
        packets.push_config(cameras, landmarks, observations);
        packets.push_payloads();
        packets.push_start(ok);
    endtask

    task automatic test_list_checks();
        int observations;
        $display("test list_checks");
        for (int round = 0; round < 5; round++) begin
            int landmarks;
            int cameras;
            int moved;
            observations = round == 0 ? 1024 : 12 + round;
            landmarks = round == 0 ? 256 : 5;
            cameras = round == 0 ? 32 : 3;

            // All good, with random entries past O
            packets.make_list(cameras, landmarks, observations);
            push_list_window(cameras, landmarks, observations, 1'b1);

            // Final flag missing, flag count still L
            packets.make_list(cameras, landmarks, observations);
            packets.entries[observations - 1][7] = 1'b0;
            moved = 0;
            for (int entry = 0; entry < observations - 1; entry++)
                if (!packets.entries[entry][7] && moved == 0) begin
                    packets.entries[entry][7] = 1'b1;
                    moved = 1;
                end
            if (moved == 0)
                fail("list test set-up: no entry to take the flag");
            push_list_window(cameras, landmarks, observations, 1'b0);

            // One flag too many
            packets.make_list(cameras, landmarks, observations);
            for (int entry = 0; entry < observations; entry++)
                if (!packets.entries[entry][7]) begin
                    packets.entries[entry][7] = 1'b1;
                    break;
                end
            push_list_window(cameras, landmarks, observations, 1'b0);

            // One flag too few
            packets.make_list(cameras, landmarks, observations);
            for (int entry = 0; entry < observations - 1; entry++)
                if (packets.entries[entry][7]) begin
                    packets.entries[entry][7] = 1'b0;
                    break;
                end
            push_list_window(cameras, landmarks, observations, 1'b0);

            // A camera index equal to C, at the first, a middle and the last entry
            packets.make_list(cameras, landmarks, observations);
            packets.entries[0][6:0] = 7'(cameras);
            push_list_window(cameras, landmarks, observations, 1'b0);
            packets.make_list(cameras, landmarks, observations);
            packets.entries[observations / 2][6:0] = 7'(cameras);
            push_list_window(cameras, landmarks, observations, 1'b0);
            packets.make_list(cameras, landmarks, observations);
            packets.entries[observations - 1][6:0] = 7'(cameras);
            push_list_window(cameras, landmarks, observations, 1'b0);
            packets.make_list(cameras, landmarks, observations);
            packets.entries[observations - 1][6:0] = 7'd127;
            push_list_window(cameras, landmarks, observations, 1'b0);

            // A camera index of C - 1 everywhere is fine
            packets.make_list(cameras, landmarks, observations);
            for (int entry = 0; entry < observations; entry++)
                packets.entries[entry][6:0] = 7'(cameras - 1);
            push_list_window(cameras, landmarks, observations, 1'b1);
        end

        // A bad list followed by a good copy: the last copy wins
        packets.make_list(3, 5, 13);
        packets.entries[12][7] = 1'b0;
        packets.push_config(3, 5, 13);
        packets.push_payloads();
        packets.make_list(3, 5, 13);
        packets.push_data(TYPE_LIST);
        packets.push_start(1'b1);
        wait_idle(40000);
    endtask

    task automatic test_start_handshake();
        int start_edge;
        int status_edge;
        $display("test start_handshake");
        // Keep offering beats while the window solves, and hold the status beat back
        sink_ready_percent = 30;
        packets.push_window(4, 6, 9);
        packets.push_window(2, 2, 2);
        wait_idle();
        sink_ready_percent = 100;

        // The start drops ld_ready on its own edge, the status transfer raises it
        packets.push_window(3, 4, 5);
        wait_idle();
        start_edge = last_start_accept;
        status_edge = last_result_edge;
        if (ready_trace[start_edge] !== 1'b1 || ready_trace[start_edge + 1] !== 1'b0)
            fail("ld_ready must fall on the edge that accepts the start");
        if (ready_trace[status_edge] !== 1'b0 || ready_trace[status_edge + 1] !== 1'b1)
            fail("ld_ready must rise on the edge that transfers the status beat");
        for (int index = start_edge + 1; index <= status_edge; index++)
            if (accept_trace[index])
                fail("a load beat transferred while the window solved");
    endtask

    task automatic test_reset_load();
        int e0;
        int base;
        $display("test reset_load");
        sink_ready_percent = 0;
        source_queue.push_back(result_beat(1'b0, 8'h01));
        source_queue.push_back(result_beat(1'b0, 8'h01));
        source_queue.push_back(result_beat(1'b1, 8'h02));
        base = accepted_beats;
        packets.push_window(32, 256, 1024);
        while (accepted_beats - base < 1 + 1000 || !presenting || !ld_ready)
            cycles(1);
        // Both handshakes are high at e0 and e1
        e0 = edge_index;
        rst_n = 1'b0;
        cycles(2);
        packets.beats.delete();
        presenting = 1'b0;
        source_queue.delete();
        source_presenting = 1'b0;
        cycles(2);
        rst_n = 1'b1;
        reset_f0 = edge_index;
        sink_ready_percent = 100;
        packets.push_window(3, 5, 11);
        check_release("reset_load");
        wait_idle();
        if (!accept_trace[e0] || !accept_trace[e0 + 1])
            fail("reset_load: the beats on e0 and e1 must transfer");
        for (int index = e0 + 2; index <= reset_f0 + 1; index++)
            if (ready_trace[index])
                fail($sformatf("reset_load: ld_ready high before edge %0d", index));
        if (!result_valid_trace[e0 + 1])
            fail("reset_load: the held result beat must stay offered until e1");
        for (int index = e0 + 2; index <= reset_f0 + 2; index++)
            if (result_valid_trace[index])
                fail($sformatf("reset_load: res_valid high before edge %0d", index));
        if (write_trace[e0 + 3])
            fail("reset_load: a write left the bus after e2");
        if (!accept_trace[reset_f0 + 2])
            fail("reset_load: the first beat after the reset must transfer on f2");
    endtask

    task automatic test_reset_short();
        $display("test reset_short");
        // The shortest reset, two cycles, in the middle of a window
        packets.push_window(5, 9, 13);
        cycles(12);
        apply_reset(2);
        packets.beats.delete();
        presenting = 1'b0;
        packets.push_window(2, 3, 6);
        check_release("reset_short");
        wait_idle();
    endtask

    task automatic test_result_port();
        int count;
        $display("test result_port");

        // Full rate
        sink_ready_percent = 100;
        source_gap_percent = 0;
        count = results_seen;
        for (int beat = 0; beat < 200; beat++)
            source_queue.push_back(result_beat(beat == 199, 8'h01));
        first_result_edge = -1;
        wait_idle();
        if (results_seen - count != 200 || last_result_edge - first_result_edge != 199)
            fail($sformatf("result port: 200 beats took %0d cycles", last_result_edge - first_result_edge + 1));

        // Random stalls on both sides, status beats among them
        for (int round = 0; round < 4; round++) begin
            sink_ready_percent = round == 0 ? 50 : round == 1 ? 10 : round == 2 ? 90 : 70;
            source_gap_percent = round == 3 ? 0 : 30;
            for (int beat = 0; beat < 1000; beat++)
                source_queue.push_back(result_beat(1'($urandom), $urandom_range(9) == 0 ? 8'h02 : 8'h01));
            wait_idle(20000);
        end
        source_gap_percent = 0;
        sink_ready_percent = 100;

        // Reset under held back-pressure: the held beats never leave
        sink_ready_percent = 0;
        for (int beat = 0; beat < 6; beat++)
            source_queue.push_back(result_beat(1'b0, 8'h01));
        cycles(10);
        apply_reset(3);
        source_queue.delete();
        source_presenting = 1'b0;
        cycles(10);
        sink_ready_percent = 100;
        cycles(10);
        if (!result_valid_trace[reset_e0 + 1])
            fail("result port: the held beat must stay offered until e1");
        for (int index = reset_e0 + 2; index < edge_index; index++)
            if (result_valid_trace[index])
                fail($sformatf("result port: res_valid high on edge %0d after the reset", index));
        wait_idle();
    endtask

    function automatic logic [191:0] expected_field(logic [767:0] triad, int part, int slot);
        /*verilator no_inline_task*/
        logic [191:0] field;
        int low;
        int high;
        low = 192 * slot > 256 * part ? 192 * slot : 256 * part;
        high = 192 * slot + 191 < 256 * part + 255 ? 192 * slot + 191 : 256 * part + 255;
        field = '0;
        for (int position = low; position <= high; position++)
            field[position - low] = triad[position];
        return field;
    endfunction

    task automatic test_coupling();
        logic [767:0] triads [0:7];
        logic [7:0]   addresses [0:7];
        logic [575:0] held;
        $display("test coupling");
        for (int index = 0; index < 8; index++) begin
            addresses[index] = index == 0 ? 8'd0 : index == 1 ? 8'd255 : 8'($urandom);
            for (int earlier = 0; earlier < index; earlier++)
                if (addresses[earlier] == addresses[index])
                    addresses[index] = addresses[index] + 8'd1;
            triads[index] = {random_word(), random_word(), random_word()};
            // A first write that the second must replace
            coupling_ce = 3'b111;
            coupling_we = 3'b111;
            coupling_address = addresses[index];
            coupling_write_data = {768{1'b1}};
            cycles(1);
            coupling_write_data = triads[index];
            cycles(1);
        end
        coupling_ce = 3'b000;
        coupling_we = 3'b000;
        cycles(1);

        for (int index = 0; index < 8; index++) begin
            for (int slot = 0; slot < 4; slot++) begin
                logic [191:0] column;
                held = coupling_field;
                coupling_ce = 3'b111;
                coupling_we = 3'b000;
                coupling_address = addresses[index];
                coupling_slot = 2'(slot);
                cycles(1);
                // Read edge passed, field loads on the next one
                coupling_ce = 3'b000;
                coupling_slot = 2'($urandom);
                coupling_address = 8'($urandom);
                if (coupling_field !== held)
                    fail("coupling: a field changed on the read edge");
                cycles(1);
                for (int part = 0; part < 3; part++)
                    if (coupling_field[192 * part +: 192] !== expected_field(triads[index], part, slot))
                        fail($sformatf("coupling: address %0d slot %0d part %0d field wrong", addresses[index], slot, part));
                case (slot)
                    0: column = coupling_field[191:0];
                    1: column = {coupling_field[192 +: 128], coupling_field[63:0]};
                    2: column = {coupling_field[384 +: 64], coupling_field[192 +: 128]};
                    default: column = coupling_field[384 +: 192];
                endcase
                if (column !== triads[index][192 * slot +: 192])
                    fail($sformatf("coupling: merged column of address %0d slot %0d wrong", addresses[index], slot));

                // Fields hold through writes and idle cycles
                held = coupling_field;
                coupling_ce = 3'b111;
                coupling_we = 3'b111;
                coupling_address = 8'd0;
                coupling_write_data = triads[0];
                cycles(1);
                coupling_ce = 3'b000;
                coupling_we = 3'b000;
                cycles(3);
                if (coupling_field !== held)
                    fail("coupling: a field changed without a read");
            end
        end

        // A read of one part leaves the others alone
        held = coupling_field;
        coupling_ce = 3'b010;
        coupling_address = addresses[3];
        coupling_slot = 2'd2;
        cycles(1);
        coupling_ce = 3'b000;
        cycles(1);
        if (coupling_field[191:0] !== held[191:0] || coupling_field[575:384] !== held[575:384])
            fail("coupling: a part without a read changed its field");
        if (coupling_field[383:192] !== expected_field(triads[3], 1, 2))
            fail("coupling: single-part read wrong");
    endtask

    task automatic test_memories();
        logic [63:0]  landmark_words [0:255];
        logic [255:0] camera_words [0:63];
        logic [31:0]  list_contents [0:255];
        $display("test memories");
        // Fill, each word first with ones and then with its value
        for (int address = 0; address < 256; address++) begin
            landmark_words[address] = {$urandom, $urandom};
            list_contents[address] = $urandom;
            landmark_ce = 1'b1;
            landmark_we = 1'b1;
            landmark_address = 8'(address);
            list_ce = 1'b1;
            list_we = 1'b1;
            list_address = 8'(address);
            if (address < 64) begin
                camera_words[address] = random_word();
                camera_ce = 1'b1;
                camera_we = 1'b1;
                camera_address = 6'(address);
            end else begin
                camera_ce = 1'b0;
            end
            landmark_write_data = '1;
            camera_write_data = '1;
            list_write_data = '1;
            cycles(1);
            landmark_write_data = landmark_words[address];
            camera_write_data = camera_words[address % 64];
            list_write_data = list_contents[address];
            cycles(1);
        end

        // Read back, then the data must hold through writes and idle cycles
        for (int round = 0; round < 200; round++) begin
            int address;
            address = $urandom_range(255);
            landmark_ce = 1'b1;
            landmark_we = 1'b0;
            landmark_address = 8'(address);
            camera_ce = 1'b1;
            camera_we = 1'b0;
            camera_address = 6'(address);
            list_ce = 1'b1;
            list_we = 1'b0;
            list_address = 8'(address);
            cycles(1);
            landmark_we = 1'b1;
            landmark_address = 8'(address + 1);
            landmark_write_data = landmark_words[(address + 1) % 256];
            camera_we = 1'b1;
            camera_address = 6'(address + 1);
            camera_write_data = camera_words[(address + 1) % 64];
            list_we = 1'b1;
            list_address = 8'(address + 1);
            list_write_data = list_contents[(address + 1) % 256];
            for (int wait_cycle = 0; wait_cycle < 3; wait_cycle++) begin
                if (landmark_read_data !== landmark_words[address])
                    fail($sformatf("landmark memory word %0d wrong or not held", address));
                if (camera_read_data !== camera_words[address % 64])
                    fail($sformatf("camera memory word %0d wrong or not held", address % 64));
                if (list_read_data !== list_contents[address])
                    fail($sformatf("list memory word %0d wrong or not held", address));
                cycles(1);
                landmark_ce = 1'b0;
                camera_ce = 1'b0;
                list_ce = 1'b0;
            end
        end
    endtask

    // A case's load stream against the status it expects
    logic [259:0] load_lines [0:8191];
    logic [259:0] expect_lines [0:255];

    task automatic run_case(string load_file, string expect_file);
        logic         expected_ok[$];
        logic [8:0]   expected_checks[$];
        int           load_count;
        int           windows;
        logic         at_header;
        logic         in_start;
        for (int line = 0; line < 8192; line++)
            load_lines[line] = {1'b1, 259'd0};
        for (int line = 0; line < 256; line++)
            expect_lines[line] = {1'b1, 259'd0};
        $readmemh(load_file, load_lines);
        $readmemh(expect_file, expect_lines);
        for (int line = 0; line < 256 && !expect_lines[line][259]; line++)
            if (expect_lines[line][255:248] == 8'h02) begin
                expected_ok.push_back(expect_lines[line][3:0] != 4'd2);
                expected_checks.push_back(expect_lines[line][12:4]);
            end
        windows = expected_ok.size();
        load_count = 0;
        while (load_count < 8192 && !load_lines[load_count][259])
            load_count++;
        $display("case %s: %0d load beats, %0d windows", load_file, load_count, windows);
        if (load_count == 0 || windows == 0)
            fail("case files missing or empty");

        check_writes = 1'b0;
        at_header = 1'b1;
        in_start = 1'b0;
        for (int line = 0; line < load_count; line++) begin
            logic         last;
            logic [255:0] data;
            last = load_lines[line][256];
            data = load_lines[line][255:0];
            packets.push_beat(last, data);
            if (at_header)
                in_start = (data[7:0] == TYPE_START);
            if (last && in_start) begin
                if (expected_ok.size() == 0) begin
                    fail("the load stream has more starts than the expected results");
                end else begin
                    packets.mark_start(expected_ok.pop_front(), 1'b1, expected_checks.pop_front());
                end
            end
            at_header = last;
        end
        if (expected_ok.size() != 0)
            fail("the load stream has fewer starts than the expected results");
        wait_idle(load_count * 2 + 1000);
        if (starts_seen != windows)
            fail($sformatf("%0d starts seen, %0d expected", starts_seen, windows));
        if (accepted_beats != load_count)
            fail($sformatf("%0d beats accepted, %0d in the file", accepted_beats, load_count));
    endtask

    initial begin
        string load_file;
        string expect_file;
        cycles(4);
        if ($value$plusargs("load=%s", load_file)) begin
            if (!$value$plusargs("expect=%s", expect_file))
                fail("+load needs +expect");
            apply_reset(0);
            cycles(2);
            run_case(load_file, expect_file);
        end else begin
            test_power_up();
            test_config_fields();
            test_config_ranges();
            test_good_windows();
            test_packet_errors();
            test_list_checks();
            test_start_handshake();
            test_reset_load();
            test_reset_short();
            test_result_port();
            test_coupling();
            test_memories();
        end
        $display("%0d load beats, %0d writes, %0d starts, %0d result beats",
                 accepted_beats, writes_seen, starts_seen, results_seen);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

    // Time-out
    initial begin
        #50ms;
        $fatal(1, "FAIL: simulation time-out");
    end

endmodule
