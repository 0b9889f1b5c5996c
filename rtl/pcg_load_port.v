// Load port on the west edge. Every beat is registered beside the pins before
// it is decoded, and each payload beat is steered onto the write bus, which
// has two more register stages so that it can cross the die. The bus keeps
// coupling beats and the rest on separate registers, and its last stage has
// one data register for each group of memories, so that a beat moves only the
// wires towards the memories it fills. The port keeps
// the configuration, checks the packets and the observation list as they pass,
// and hands the window over with start_valid once its last write has left the
// bus.
module pcg_load_port (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         rst_n,
    output reg          reset_first,

    input  wire         ld_valid,
    output reg          ld_ready,
    input  wire [255:0] ld_data,
    input  wire         ld_last,

    output reg          wr_valid,
    output reg  [4:0]   wr_memory,
    output reg  [7:0]   wr_address,
    output reg  [255:0] wr_triad0_data,
    output reg  [255:0] wr_triad1_data,
    output reg  [255:0] wr_triad2_data,
    output reg  [191:0] wr_landmark_data,
    output reg  [255:0] wr_camera_data,
    output reg  [191:0] wr_vector_data,
    output reg  [31:0]  wr_list_data,

    output reg  [5:0]   cfg_cameras,
    output reg  [8:0]   cfg_landmarks,
    output reg  [10:0]  cfg_observations,
    output reg  [15:0]  cfg_cap,
    output reg  [31:0]  cfg_tol,

    output reg          start_valid,
    output reg          start_ok,
    output reg  [8:0]   start_checks,
    input  wire         window_done
);

    // Packet types
    localparam [7:0] TYPE_CONFIG = 8'h01;
    localparam [7:0] TYPE_COUPLING = 8'h02;
    localparam [7:0] TYPE_LIST = 8'h06;
    localparam [7:0] TYPE_START = 8'h07;

    // Packet kinds while decoding: data packets keep their type
    localparam [2:0] KIND_IGNORE = 3'd0;
    localparam [2:0] KIND_CONFIG = 3'd1;
    localparam [2:0] KIND_COUPLING = 3'd2;
    localparam [2:0] KIND_LANDMARK = 3'd3;
    localparam [2:0] KIND_CAMERA = 3'd4;
    localparam [2:0] KIND_RHS = 3'd5;
    localparam [2:0] KIND_LIST = 3'd6;
    localparam [2:0] KIND_START = 3'd7;

    // Memory indices on the write bus. A landmark beat is written once, as
    // memory 9 with all six floats, and each of the three landmark parts
    // takes its own 64 bits of it in the same cycle.
    localparam [4:0] MEMORY_LANDMARK = 5'd9;
    localparam [4:0] MEMORY_CAMERA = 5'd12;
    localparam [4:0] MEMORY_V1 = 5'd16;
    localparam [4:0] MEMORY_LIST = 5'd17;

    // First reset stage
    always @(posedge clk)
        reset_first <= ~rst_n;

    // Ready and start detection
    reg at_header;
    reg start_open;
    reg solving;

    wire accept = ld_valid & ld_ready;

    // The last beat of a start packet must drop ld_ready on the edge that
    // accepts it, so this is the one decode that works on the raw pins.
    wire start_packet = at_header ? (ld_data[7:0] == TYPE_START) : start_open;
    wire start_end = accept & ld_last & start_packet;
    wire solving_next = start_end | (solving & ~window_done);

    always @(posedge clk) begin
        if (reset_first) begin
            ld_ready <= 1'b0;
            solving <= 1'b0;
        end else begin
            ld_ready <= ~solving_next;
            solving <= solving_next;
        end
    end

    // Input register
    reg in_valid;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= accept;
    end

    wire clk_input;

    pcg_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (accept | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_input)
    );

    reg [255:0] in_data;
    reg         in_last;
    reg         in_header;

    always @(posedge clk_input) begin
        if (rst) begin
            in_data <= 256'd0;
            in_last <= 1'b0;
            in_header <= 1'b0;
            at_header <= 1'b1;
            start_open <= 1'b0;
        end else begin
            in_data <= ld_data;
            in_last <= ld_last;
            in_header <= at_header;
            at_header <= ld_last;
            start_open <= start_packet & ~ld_last;
        end
    end

    // Header decode
    wire [7:0] in_type = in_data[7:0];
    wire       header = in_valid & in_header;
    wire       payload = in_valid & ~in_header;
    wire       type_config = (in_type == TYPE_CONFIG);
    wire       type_data = (in_type >= TYPE_COUPLING) & (in_type <= TYPE_LIST);
    wire       type_start = (in_type == TYPE_START);
    wire       config_load = header & type_config;

    // Configuration fields and ranges
    wire [7:0]  header_cameras = in_data[23:16];
    wire [8:0]  header_landmarks = in_data[40:32];
    wire [10:0] header_observations = in_data[58:48];
    wire [15:0] header_cap = in_data[79:64];
    wire [31:0] header_tol = in_data[127:96];

    wire cameras_ok = (header_cameras != 8'd0) & (header_cameras <= 8'd32);
    wire landmarks_ok = (header_landmarks != 9'd0) & (header_landmarks <= 9'd256);
    wire observations_ok = (header_observations >= {2'b00, header_landmarks}) & (header_observations <= 11'd1024);

    // A negative subnormal tolerance reads as -0 in the arithmetic, so it is
    // accepted like -0. NaN and 1.0 or more fail the magnitude test.
    wire tol_ok = header_tol[31] ? (header_tol[30:23] == 8'd0) : (header_tol[30:0] < 31'h3f800000);

    wire config_fields_ok = cameras_ok & landmarks_ok & observations_ok & tol_ok;

    wire [4:0]  header_last_camera = header_cameras[4:0] - 5'd1;
    wire [7:0]  header_last_landmark = header_landmarks[7:0] - 8'd1;
    wire [9:0]  header_last_observation = header_observations[9:0] - 10'd1;

    // Configuration registers
    wire clk_config;

    pcg_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (config_load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_config)
    );

    reg [4:0] last_camera;
    reg [7:0] last_landmark;
    reg [7:0] last_word;
    reg [1:0] last_entry;

    always @(posedge clk_config) begin
        if (rst) begin
            cfg_cameras <= 6'd0;
            cfg_landmarks <= 9'd0;
            cfg_observations <= 11'd0;
            cfg_cap <= 16'd0;
            cfg_tol <= 32'd0;
            last_camera <= 5'd0;
            last_landmark <= 8'd0;
            last_word <= 8'd0;
            last_entry <= 2'd0;
        end else begin
            cfg_cameras <= header_cameras[5:0];
            cfg_landmarks <= header_landmarks;
            cfg_observations <= header_observations;
            cfg_cap <= header_cap;
            cfg_tol <= header_tol;
            last_camera <= header_last_camera;
            last_landmark <= header_last_landmark;
            last_word <= header_last_observation[9:2];
            last_entry <= header_last_observation[1:0];
        end
    end

    // Packet length from the configuration
    reg [7:0] header_final_index;

    always @* begin
        case (in_type[2:0])
            KIND_COUPLING: header_final_index = last_word;
            KIND_LANDMARK: header_final_index = last_landmark;
            KIND_CAMERA:   header_final_index = {3'd0, last_camera};
            KIND_RHS:      header_final_index = {3'd0, last_camera};
            default:       header_final_index = last_word;
        endcase
    end

    // Packet state
    reg       configured;
    reg [2:0] kind;
    reg [7:0] beat_index;
    reg [3:0] beat_part;
    reg [7:0] final_index;
    reg       nine_parts;
    reg       six_parts;
    reg       complete;

    // A word takes nine beats in the coupling packet, six in the camera
    // block packet and one beat elsewhere
    wire [3:0] final_part = {nine_parts, six_parts, 1'b0, six_parts};

    wire kind_data = (kind >= KIND_COUPLING) & (kind <= KIND_LIST);
    wire final_beat = (beat_index == final_index) & (beat_part == final_part);
    wire write_beat = payload & kind_data & ~complete;
    wire packet_done = write_beat & final_beat & in_last;

    reg [2:0] header_kind;

    always @* begin
        if (type_config)
            header_kind = KIND_CONFIG;
        else if (type_start)
            header_kind = KIND_START;
        else if (type_data & configured)
            header_kind = in_type[2:0];
        else
            header_kind = KIND_IGNORE;
    end

    wire clk_packet;

    pcg_clock_gate u_gate_packet (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_packet)
    );

    always @(posedge clk_packet) begin
        if (rst) begin
            kind <= KIND_IGNORE;
            beat_index <= 8'd0;
            beat_part <= 4'd0;
            final_index <= 8'd0;
            nine_parts <= 1'b0;
            six_parts <= 1'b0;
            complete <= 1'b0;
        end else if (header) begin
            kind <= header_kind;
            beat_index <= 8'd0;
            beat_part <= 4'd0;
            final_index <= header_final_index;
            nine_parts <= (in_type[2:0] == KIND_COUPLING);
            six_parts <= (in_type[2:0] == KIND_CAMERA);
            complete <= 1'b0;
        end else if (write_beat) begin
            if (final_beat) begin
                complete <= 1'b1;
            end else if (beat_part == final_part) begin
                beat_part <= 4'd0;
                beat_index <= beat_index + 8'd1;
            end else begin
                beat_part <= beat_part + 4'd1;
            end
        end
    end

    // Packet errors
    wire header_error = header & (~(type_config | type_data | type_start)
                                  | (type_data & ~configured)
                                  | (type_data & in_last));
    wire extra_beat = payload & ((kind == KIND_CONFIG) | (kind == KIND_START));
    wire length_error = write_beat & (final_beat ^ in_last);
    wire packet_error_set = header_error | extra_beat | length_error;

    wire start_event = in_valid & in_last & (in_header ? type_start : (kind == KIND_START));

    // Window flags
    reg       start_pending;
    reg       config_valid;
    reg       packet_error;
    reg [4:0] received;
    reg       list_ok;
    reg       list_flags_ok;
    reg       camera_error;

    wire [4:0] received_set = {5{packet_done}} & (5'd1 << (kind - KIND_COUPLING));

    wire clk_window;

    pcg_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (in_valid | start_pending | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_window)
    );

    always @(posedge clk_window) begin
        if (rst) begin
            configured <= 1'b0;
            config_valid <= 1'b0;
            packet_error <= 1'b0;
            received <= 5'd0;
            start_ok <= 1'b0;
            start_checks <= 9'd0;
        end else if (start_pending) begin
            start_ok <= configured & config_valid & ~packet_error & (&received) & list_ok;
            start_checks <= {received[4] & camera_error,
                             received[4] & ~list_flags_ok,
                             ~received,
                             packet_error,
                             ~(configured & config_valid)};
            configured <= 1'b0;
            config_valid <= 1'b0;
            packet_error <= 1'b0;
            received <= 5'd0;
        end else if (config_load) begin
            configured <= 1'b1;
            config_valid <= config_fields_ok;
            packet_error <= 1'b0;
            received <= 5'd0;
        end else begin
            packet_error <= packet_error | packet_error_set;
            received <= received | received_set;
        end
    end

    // Start handover
    always @(posedge clk) begin
        if (rst) begin
            start_pending <= 1'b0;
            start_valid <= 1'b0;
        end else begin
            start_pending <= start_event;
            start_valid <= start_pending;
        end
    end

    // Write bus, first stage
    reg [1:0] camera_part;
    reg [4:0] write_memory;
    reg [7:0] write_address;

    always @* begin
        case (beat_part)
            4'd3:    camera_part = 2'd0;
            4'd4:    camera_part = 2'd1;
            4'd5:    camera_part = 2'd2;
            default: camera_part = beat_part[1:0];
        endcase
    end

    always @* begin
        case (kind)
            KIND_COUPLING: begin
                write_memory = {1'b0, beat_part};
                write_address = beat_index;
            end
            KIND_LANDMARK: begin
                write_memory = MEMORY_LANDMARK;
                write_address = beat_index;
            end
            KIND_CAMERA: begin
                write_memory = MEMORY_CAMERA + {3'd0, camera_part};
                write_address = {beat_index[6:0], beat_part >= 4'd3};
            end
            KIND_RHS: begin
                write_memory = MEMORY_V1;
                write_address = {3'b001, beat_index[4:0]};
            end
            default: begin
                write_memory = MEMORY_LIST;
                write_address = beat_index;
            end
        endcase
    end

    // Vector words keep bits 255:192 at zero
    wire [255:0] write_data = (kind == KIND_RHS) ? {64'd0, in_data[191:0]} : in_data;

    reg bus_valid;

    always @(posedge clk) begin
        if (rst)
            bus_valid <= 1'b0;
        else
            bus_valid <= write_beat;
    end

    wire clk_bus;

    pcg_clock_gate u_gate_bus (
        .clk         (clk),
        .enable      (write_beat | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_bus)
    );

    reg [4:0] bus_memory;
    reg [7:0] bus_address;

    always @(posedge clk_bus) begin
        if (rst) begin
            bus_memory <= 5'd0;
            bus_address <= 8'd0;
        end else begin
            bus_memory <= write_memory;
            bus_address <= write_address;
        end
    end

    // Operand isolation: the coupling packet is most of a window and fills
    // only the western macros
    wire write_coupling = write_beat & (kind == KIND_COUPLING);
    wire write_other = write_beat & (kind != KIND_COUPLING);

    wire clk_bus_coupling;
    wire clk_bus_other;

    pcg_clock_gate u_gate_bus_coupling (
        .clk         (clk),
        .enable      (write_coupling | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_bus_coupling)
    );

    pcg_clock_gate u_gate_bus_other (
        .clk         (clk),
        .enable      (write_other | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_bus_other)
    );

    reg [255:0] bus_coupling_data;
    reg [255:0] bus_other_data;

    always @(posedge clk_bus_coupling) begin
        if (rst)
            bus_coupling_data <= 256'd0;
        else
            bus_coupling_data <= write_data;
    end

    always @(posedge clk_bus_other) begin
        if (rst)
            bus_other_data <= 256'd0;
        else
            bus_other_data <= write_data;
    end

    // Write bus, second stage
    always @(posedge clk) begin
        if (rst)
            wr_valid <= 1'b0;
        else
            wr_valid <= bus_valid;
    end

    wire clk_write;

    pcg_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (bus_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_write)
    );

    always @(posedge clk_write) begin
        if (rst) begin
            wr_memory <= 5'd0;
            wr_address <= 8'd0;
        end else begin
            wr_memory <= bus_memory;
            wr_address <= bus_address;
        end
    end

    // Data registers by memory group: three coupling triads, the landmark
    // inverses, the camera blocks, the right-hand side in V1, the list
    wire [6:0] group_write;

    assign group_write[0] = bus_valid & (bus_memory <= 5'd2);
    assign group_write[1] = bus_valid & (bus_memory >= 5'd3) & (bus_memory <= 5'd5);
    assign group_write[2] = bus_valid & (bus_memory >= 5'd6) & (bus_memory <= 5'd8);
    assign group_write[3] = bus_valid & (bus_memory == MEMORY_LANDMARK);
    assign group_write[4] = bus_valid & (bus_memory >= MEMORY_CAMERA) & (bus_memory < MEMORY_CAMERA + 5'd3);
    assign group_write[5] = bus_valid & (bus_memory == MEMORY_V1);
    assign group_write[6] = bus_valid & (bus_memory == MEMORY_LIST);

    wire [6:0] clk_group;

    genvar group;

    generate
        for (group = 0; group < 7; group = group + 1) begin : g_group_gate
            pcg_clock_gate u_gate_group (
                .clk         (clk),
                .enable      (group_write[group] | rst),
                .test_enable (scan_en),
                .gated_clk   (clk_group[group])
            );
        end
    endgenerate

    always @(posedge clk_group[0]) begin
        if (rst)
            wr_triad0_data <= 256'd0;
        else
            wr_triad0_data <= bus_coupling_data;
    end

    always @(posedge clk_group[1]) begin
        if (rst)
            wr_triad1_data <= 256'd0;
        else
            wr_triad1_data <= bus_coupling_data;
    end

    always @(posedge clk_group[2]) begin
        if (rst)
            wr_triad2_data <= 256'd0;
        else
            wr_triad2_data <= bus_coupling_data;
    end

    always @(posedge clk_group[3]) begin
        if (rst)
            wr_landmark_data <= 192'd0;
        else
            wr_landmark_data <= bus_other_data[191:0];
    end

    always @(posedge clk_group[4]) begin
        if (rst)
            wr_camera_data <= 256'd0;
        else
            wr_camera_data <= bus_other_data;
    end

    always @(posedge clk_group[5]) begin
        if (rst)
            wr_vector_data <= 192'd0;
        else
            wr_vector_data <= bus_other_data[191:0];
    end

    always @(posedge clk_group[6]) begin
        if (rst)
            wr_list_data <= 32'd0;
        else
            wr_list_data <= bus_other_data[31:0];
    end

    // Observation list entries, first stage
    wire list_beat = write_beat & (kind == KIND_LIST);

    reg [3:0] final_mask;

    always @* begin
        case (last_entry)
            2'd0:    final_mask = 4'b0001;
            2'd1:    final_mask = 4'b0011;
            2'd2:    final_mask = 4'b0111;
            default: final_mask = 4'b1111;
        endcase
    end

    wire [3:0] entry_mask = final_beat ? final_mask : 4'b1111;
    wire [3:0] entry_flags = {in_data[31], in_data[23], in_data[15], in_data[7]} & entry_mask;
    wire [3:0] entry_outside = {in_data[30:24] >= {1'b0, cfg_cameras},
                                in_data[22:16] >= {1'b0, cfg_cameras},
                                in_data[14:8] >= {1'b0, cfg_cameras},
                                in_data[6:0] >= {1'b0, cfg_cameras}} & entry_mask;

    reg entry_final_flag;

    always @* begin
        case (last_entry)
            2'd0:    entry_final_flag = in_data[7];
            2'd1:    entry_final_flag = in_data[15];
            2'd2:    entry_final_flag = in_data[23];
            default: entry_final_flag = in_data[31];
        endcase
    end

    reg check_valid;

    always @(posedge clk) begin
        if (rst)
            check_valid <= 1'b0;
        else
            check_valid <= list_beat;
    end

    wire clk_entries;

    pcg_clock_gate u_gate_entries (
        .clk         (clk),
        .enable      (list_beat | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_entries)
    );

    reg       check_first;
    reg       check_final;
    reg [3:0] check_flags;
    reg       check_outside;
    reg       check_final_flag;

    always @(posedge clk_entries) begin
        if (rst) begin
            check_first <= 1'b0;
            check_final <= 1'b0;
            check_flags <= 4'd0;
            check_outside <= 1'b0;
            check_final_flag <= 1'b0;
        end else begin
            check_first <= (beat_index == 8'd0);
            check_final <= final_beat;
            check_flags <= entry_flags;
            check_outside <= |entry_outside;
            check_final_flag <= entry_final_flag;
        end
    end

    // Observation list totals. The flags still expected count down from L in
    // two parts, so that no borrow runs through the whole count in one cycle.
    // The low three bits take the beat's flag count, and their borrow reaches
    // the upper part with the next beat. Too many flags wrap the upper part
    // far from zero, so they never pass.
    reg [2:0] left_low;
    reg [7:0] left_high;
    reg       left_borrow;

    wire [2:0] check_flag_count = {2'd0, check_flags[0]} + {2'd0, check_flags[1]}
                                + {2'd0, check_flags[2]} + {2'd0, check_flags[3]};
    wire [2:0] low_expected = check_first ? cfg_landmarks[2:0] : left_low;
    wire [7:0] high_expected = check_first ? {2'd0, cfg_landmarks[8:3]} : left_high - {7'd0, left_borrow};
    wire [3:0] low_difference = {1'b0, low_expected} - {1'b0, check_flag_count};
    wire       camera_error_next = (camera_error & ~check_first) | check_outside;
    wire       flags_ok_next = check_final & check_final_flag
                             & (low_expected == check_flag_count) & (high_expected == 8'd0);

    wire clk_totals;

    pcg_clock_gate u_gate_totals (
        .clk         (clk),
        .enable      (check_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_totals)
    );

    always @(posedge clk_totals) begin
        if (rst) begin
            left_low <= 3'd0;
            left_high <= 8'd0;
            left_borrow <= 1'b0;
            camera_error <= 1'b0;
            list_ok <= 1'b0;
            list_flags_ok <= 1'b0;
        end else begin
            left_low <= low_difference[2:0];
            left_high <= high_expected;
            left_borrow <= low_difference[3];
            camera_error <= camera_error_next;
            list_ok <= flags_ok_next & ~camera_error_next;
            list_flags_ok <= flags_ok_next;
        end
    end

    // The check field is clear exactly when the window may solve
    assert property (@(posedge clk) rst || !start_valid || (start_ok == (start_checks == 9'd0)));

endmodule
