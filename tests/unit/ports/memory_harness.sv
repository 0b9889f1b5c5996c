// The memory wrappers side by side: one coupling triad, one landmark inverse
// part, one camera block part and the observation list
module memory_harness (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic [2:0]   coupling_ce,
    input  logic [2:0]   coupling_we,
    input  logic [7:0]   coupling_address,
    input  logic [767:0] coupling_write_data,
    input  logic [1:0]   coupling_slot,
    output logic [575:0] coupling_field,

    input  logic         landmark_ce,
    input  logic         landmark_we,
    input  logic [7:0]   landmark_address,
    input  logic [63:0]  landmark_write_data,
    output logic [63:0]  landmark_read_data,

    input  logic         camera_ce,
    input  logic         camera_we,
    input  logic [5:0]   camera_address,
    input  logic [255:0] camera_write_data,
    output logic [255:0] camera_read_data,

    input  logic         list_ce,
    input  logic         list_we,
    input  logic [7:0]   list_address,
    input  logic [31:0]  list_write_data,
    output logic [31:0]  list_read_data
);

    pcg_sram_coupling #(.PART(0)) u_coupling_0 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .ce         (coupling_ce[0]),
        .we         (coupling_we[0]),
        .address    (coupling_address),
        .write_data (coupling_write_data[255:0]),
        .slot       (coupling_slot),
        .field      (coupling_field[191:0])
    );

    pcg_sram_coupling #(.PART(1)) u_coupling_1 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .ce         (coupling_ce[1]),
        .we         (coupling_we[1]),
        .address    (coupling_address),
        .write_data (coupling_write_data[511:256]),
        .slot       (coupling_slot),
        .field      (coupling_field[383:192])
    );

    pcg_sram_coupling #(.PART(2)) u_coupling_2 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .ce         (coupling_ce[2]),
        .we         (coupling_we[2]),
        .address    (coupling_address),
        .write_data (coupling_write_data[767:512]),
        .slot       (coupling_slot),
        .field      (coupling_field[575:384])
    );

    pcg_sram_landmark u_landmark_inverse_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (landmark_ce),
        .we         (landmark_we),
        .address    (landmark_address),
        .write_data (landmark_write_data),
        .read_data  (landmark_read_data)
    );

    pcg_sram_camera u_camera_block_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (camera_ce),
        .we         (camera_we),
        .address    (camera_address),
        .write_data (camera_write_data),
        .read_data  (camera_read_data)
    );

    pcg_sram_list u_observation_list (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (list_ce),
        .we         (list_we),
        .address    (list_address),
        .write_data (list_write_data),
        .read_data  (list_read_data)
    );

endmodule
