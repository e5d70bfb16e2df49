// ============================================================================
// jerboa_ilv.sv : Jerboa-ILV cluster top level
// ============================================================================

module jerboa_ilv (
    // Lanes
    output logic [511:0] lane_rd_data,
    output logic [31:0]  lane_rd_valid,
    input  logic [511:0] lane_wr_data,
    input  logic [31:0]  lane_wr_valid,

    // Command port
    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [63:0]  cmd_data,
    output logic         cmd_done,
    output logic         cmd_error,

    // Register port
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,
    output logic         reg_ack,
    output logic         reg_error,

    // Soft-bit bus
    input  logic         softbit_in_valid,
    input  logic [511:0] softbit_in_data,
    output logic         softbit_out_valid,
    output logic [511:0] softbit_out_data,

    // Clocks and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // Scan
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [39:0]  scan_in,
    output logic [39:0]  scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================

    logic rst_sync_n;
    logic reg_rst_sync_n;

    ilv_reset_sync u_reset_main (
        .clk           (clk),
        .async_reset_n (rst_n),
        .scan_mode     (scan_mode),
        .sync_reset_n  (rst_sync_n)
    );

    ilv_reset_sync u_reset_register (
        .clk           (reg_clk),
        .async_reset_n (reg_rst_n),
        .scan_mode     (scan_mode),
        .sync_reset_n  (reg_rst_sync_n)
    );

    // ========================================================================
    // Spine signals
    // ========================================================================

    // Pass control
    logic         pass_start;
    logic [2:0]   pass_mode;
    logic         pass_order;
    logic [1:0]   pass_kind;
    logic [4:0]   pass_latency;
    logic [2:0]   pass_lanes;
    logic [12:0]  pass_window;
    logic [9:0]   pass_base;
    logic [17:0]  pass_rec_start;
    logic [17:0]  pass_rec_step;
    logic [17:0]  pass_rec_step2;
    logic [14:0]  pass_rec_lane;
    logic [53:0]  pass_rec_period;
    logic [1:0]   pass_dil_s;
    logic         step_issue;
    logic         step_entry;
    logic [23:0]  step_entry_data;

    // Switch settings
    logic [159:0] tag_bank;
    logic [31:0]  tag_valid;
    logic [47:0]  set_lane;
    logic [47:0]  set_bank;
    logic [31:0]  set_bank_active;
    logic         set_flag;
    logic         flag_event;
    logic [47:0]  middle_read;
    logic [47:0]  middle_write;

    // Network buses
    logic [543:0] rd_to_top;
    logic [543:0] rd_from_top;
    logic [543:0] wr_to_top;
    logic [543:0] wr_from_top;
    logic [31:0]  row_collision;

    // Registers, status and LDPC table
    logic [17:0]  rec_start;
    logic [17:0]  rec_step;
    logic [17:0]  rec_step2;
    logic [14:0]  rec_lane;
    logic [53:0]  rec_period;
    logic [1:0]   dil_s;
    logic         table_prefetch;
    logic [7:0]   table_address;
    logic [23:0]  table_data;
    logic [31:0]  collision_bits;
    logic         pass_event;
    logic         error_event;
    logic         status_running;
    logic         status_queued;
    logic         status_locked;

    // ========================================================================
    // Scan port stages
    // ========================================================================

    // One plain flop on clk at each end of quadrant chains 0 to 31, beside
    // its port, so that no scan port path crosses the spine in one cycle.
    // The scan swap leaves out flops named scan_port_in[k]_reg and
    // scan_out[k]_reg, so they stay shift stages off the top's own chains.
    logic [31:0] scan_port_in;
    logic [31:0] scan_port_out;
    logic [31:0] quad_scan_out;

    always_ff @(posedge clk) begin
        scan_port_in  <= scan_in[31:0];
        scan_port_out <= quad_scan_out;
    end

    assign scan_out[31:0] = scan_port_out;

    // ========================================================================
    // Quadrants
    // ========================================================================

    ilv_quadrant u_quad_nw (
        .clk             (clk),
        .reset_n         (rst_sync_n),
        .quad_index      (2'd0),
        .scan_en         (scan_en),
        .scan_in         (scan_port_in[7:0]),
        .scan_out        (quad_scan_out[7:0]),
        .lane_rd_data    (lane_rd_data[127:0]),
        .lane_rd_valid   (lane_rd_valid[7:0]),
        .lane_wr_data    (lane_wr_data[127:0]),
        .lane_wr_valid   (lane_wr_valid[7:0]),
        .pass_start      (pass_start),
        .pass_mode       (pass_mode),
        .pass_order      (pass_order),
        .pass_kind       (pass_kind),
        .pass_latency    (pass_latency),
        .pass_lanes      (pass_lanes),
        .pass_window     (pass_window),
        .pass_base       (pass_base),
        .pass_rec_start  (pass_rec_start),
        .pass_rec_step   (pass_rec_step),
        .pass_rec_step2  (pass_rec_step2),
        .pass_rec_lane   (pass_rec_lane),
        .pass_rec_period (pass_rec_period),
        .pass_dil_s      (pass_dil_s),
        .step_issue      (step_issue),
        .step_entry      (step_entry),
        .step_entry_data (step_entry_data),
        .tag_bank        (tag_bank[39:0]),
        .tag_valid       (tag_valid[7:0]),
        .set_lane        (set_lane[11:0]),
        .set_bank        (set_bank[11:0]),
        .set_bank_active (set_bank_active[7:0]),
        .set_flag        (set_flag),
        .rd_to_top       (rd_to_top[135:0]),
        .rd_from_top     (rd_from_top[135:0]),
        .wr_to_top       (wr_to_top[135:0]),
        .wr_from_top     (wr_from_top[135:0]),
        .row_collision   (row_collision[7:0])
    );

    ilv_quadrant u_quad_ne (
        .clk             (clk),
        .reset_n         (rst_sync_n),
        .quad_index      (2'd1),
        .scan_en         (scan_en),
        .scan_in         (scan_port_in[15:8]),
        .scan_out        (quad_scan_out[15:8]),
        .lane_rd_data    (lane_rd_data[255:128]),
        .lane_rd_valid   (lane_rd_valid[15:8]),
        .lane_wr_data    (lane_wr_data[255:128]),
        .lane_wr_valid   (lane_wr_valid[15:8]),
        .pass_start      (pass_start),
        .pass_mode       (pass_mode),
        .pass_order      (pass_order),
        .pass_kind       (pass_kind),
        .pass_latency    (pass_latency),
        .pass_lanes      (pass_lanes),
        .pass_window     (pass_window),
        .pass_base       (pass_base),
        .pass_rec_start  (pass_rec_start),
        .pass_rec_step   (pass_rec_step),
        .pass_rec_step2  (pass_rec_step2),
        .pass_rec_lane   (pass_rec_lane),
        .pass_rec_period (pass_rec_period),
        .pass_dil_s      (pass_dil_s),
        .step_issue      (step_issue),
        .step_entry      (step_entry),
        .step_entry_data (step_entry_data),
        .tag_bank        (tag_bank[79:40]),
        .tag_valid       (tag_valid[15:8]),
        .set_lane        (set_lane[23:12]),
        .set_bank        (set_bank[23:12]),
        .set_bank_active (set_bank_active[15:8]),
        .set_flag        (set_flag),
        .rd_to_top       (rd_to_top[271:136]),
        .rd_from_top     (rd_from_top[271:136]),
        .wr_to_top       (wr_to_top[271:136]),
        .wr_from_top     (wr_from_top[271:136]),
        .row_collision   (row_collision[15:8])
    );

    ilv_quadrant u_quad_sw (
        .clk             (clk),
        .reset_n         (rst_sync_n),
        .quad_index      (2'd2),
        .scan_en         (scan_en),
        .scan_in         (scan_port_in[23:16]),
        .scan_out        (quad_scan_out[23:16]),
        .lane_rd_data    (lane_rd_data[383:256]),
        .lane_rd_valid   (lane_rd_valid[23:16]),
        .lane_wr_data    (lane_wr_data[383:256]),
        .lane_wr_valid   (lane_wr_valid[23:16]),
        .pass_start      (pass_start),
        .pass_mode       (pass_mode),
        .pass_order      (pass_order),
        .pass_kind       (pass_kind),
        .pass_latency    (pass_latency),
        .pass_lanes      (pass_lanes),
        .pass_window     (pass_window),
        .pass_base       (pass_base),
        .pass_rec_start  (pass_rec_start),
        .pass_rec_step   (pass_rec_step),
        .pass_rec_step2  (pass_rec_step2),
        .pass_rec_lane   (pass_rec_lane),
        .pass_rec_period (pass_rec_period),
        .pass_dil_s      (pass_dil_s),
        .step_issue      (step_issue),
        .step_entry      (step_entry),
        .step_entry_data (step_entry_data),
        .tag_bank        (tag_bank[119:80]),
        .tag_valid       (tag_valid[23:16]),
        .set_lane        (set_lane[35:24]),
        .set_bank        (set_bank[35:24]),
        .set_bank_active (set_bank_active[23:16]),
        .set_flag        (set_flag),
        .rd_to_top       (rd_to_top[407:272]),
        .rd_from_top     (rd_from_top[407:272]),
        .wr_to_top       (wr_to_top[407:272]),
        .wr_from_top     (wr_from_top[407:272]),
        .row_collision   (row_collision[23:16])
    );

    ilv_quadrant u_quad_se (
        .clk             (clk),
        .reset_n         (rst_sync_n),
        .quad_index      (2'd3),
        .scan_en         (scan_en),
        .scan_in         (scan_port_in[31:24]),
        .scan_out        (quad_scan_out[31:24]),
        .lane_rd_data    (lane_rd_data[511:384]),
        .lane_rd_valid   (lane_rd_valid[31:24]),
        .lane_wr_data    (lane_wr_data[511:384]),
        .lane_wr_valid   (lane_wr_valid[31:24]),
        .pass_start      (pass_start),
        .pass_mode       (pass_mode),
        .pass_order      (pass_order),
        .pass_kind       (pass_kind),
        .pass_latency    (pass_latency),
        .pass_lanes      (pass_lanes),
        .pass_window     (pass_window),
        .pass_base       (pass_base),
        .pass_rec_start  (pass_rec_start),
        .pass_rec_step   (pass_rec_step),
        .pass_rec_step2  (pass_rec_step2),
        .pass_rec_lane   (pass_rec_lane),
        .pass_rec_period (pass_rec_period),
        .pass_dil_s      (pass_dil_s),
        .step_issue      (step_issue),
        .step_entry      (step_entry),
        .step_entry_data (step_entry_data),
        .tag_bank        (tag_bank[159:120]),
        .tag_valid       (tag_valid[31:24]),
        .set_lane        (set_lane[47:36]),
        .set_bank        (set_bank[47:36]),
        .set_bank_active (set_bank_active[31:24]),
        .set_flag        (set_flag),
        .rd_to_top       (rd_to_top[543:408]),
        .rd_from_top     (rd_from_top[543:408]),
        .wr_to_top       (wr_to_top[543:408]),
        .wr_from_top     (wr_from_top[543:408]),
        .row_collision   (row_collision[31:24])
    );

    // Top chains until the flow stitches them
    assign scan_out[39:32] = 8'd0;

    // ========================================================================
    // Spine units
    // ========================================================================

    ilv_command_unit u_command (
        .clk             (clk),
        .reset_n         (rst_sync_n),
        .scan_en         (scan_en),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_data        (cmd_data),
        .cmd_done        (cmd_done),
        .cmd_error       (cmd_error),
        .rec_start       (rec_start),
        .rec_step        (rec_step),
        .rec_step2       (rec_step2),
        .rec_lane        (rec_lane),
        .rec_period      (rec_period),
        .dil_s           (dil_s),
        .table_prefetch  (table_prefetch),
        .table_address   (table_address),
        .table_data      (table_data),
        .pass_start      (pass_start),
        .pass_mode       (pass_mode),
        .pass_order      (pass_order),
        .pass_kind       (pass_kind),
        .pass_latency    (pass_latency),
        .pass_lanes      (pass_lanes),
        .pass_window     (pass_window),
        .pass_base       (pass_base),
        .pass_rec_start  (pass_rec_start),
        .pass_rec_step   (pass_rec_step),
        .pass_rec_step2  (pass_rec_step2),
        .pass_rec_lane   (pass_rec_lane),
        .pass_rec_period (pass_rec_period),
        .pass_dil_s      (pass_dil_s),
        .step_issue      (step_issue),
        .step_entry      (step_entry),
        .step_entry_data (step_entry_data),
        .step_flag       (set_flag),
        .row_collision   (row_collision),
        .collision_bits  (collision_bits),
        .pass_event      (pass_event),
        .error_event     (error_event),
        .status_running  (status_running),
        .status_queued   (status_queued),
        .status_locked   (status_locked)
    );

    ilv_switch_setting u_switch (
        .clk             (clk),
        .reset_n         (rst_sync_n),
        .pass_start      (pass_start),
        .pass_latency    (pass_latency),
        .tag_bank        (tag_bank),
        .tag_valid       (tag_valid),
        .set_lane        (set_lane),
        .set_bank        (set_bank),
        .set_bank_active (set_bank_active),
        .set_flag        (set_flag),
        .flag_event      (flag_event),
        .middle_read     (middle_read),
        .middle_write    (middle_write)
    );

    ilv_middle_network u_middle (
        .clk          (clk),
        .reset_n      (rst_sync_n),
        .middle_read  (middle_read),
        .middle_write (middle_write),
        .rd_to_top    (rd_to_top),
        .rd_from_top  (rd_from_top),
        .wr_to_top    (wr_to_top),
        .wr_from_top  (wr_from_top)
    );

    ilv_register_port u_register (
        .clk            (clk),
        .reset_n        (rst_sync_n),
        .reg_clk        (reg_clk),
        .reg_reset_n    (reg_rst_sync_n),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_ack        (reg_ack),
        .reg_error      (reg_error),
        .status_running (status_running),
        .status_queued  (status_queued),
        .status_locked  (status_locked),
        .flag_event     (flag_event),
        .pass_event     (pass_event),
        .error_event    (error_event),
        .collision_bits (collision_bits),
        .table_prefetch (table_prefetch),
        .table_address  (table_address),
        .table_data     (table_data),
        .rec_start      (rec_start),
        .rec_step       (rec_step),
        .rec_step2      (rec_step2),
        .rec_lane       (rec_lane),
        .rec_period     (rec_period),
        .dil_s          (dil_s)
    );

    // ========================================================================
    // Soft-bit bus, west and east stations
    // ========================================================================

    logic         softbit_mid_valid;
    logic [511:0] softbit_mid_data;

    ilv_softbit_station u_softbit_west (
        .clk       (clk),
        .valid_in  (softbit_in_valid),
        .data_in   (softbit_in_data),
        .valid_out (softbit_mid_valid),
        .data_out  (softbit_mid_data)
    );

    ilv_softbit_station u_softbit_east (
        .clk       (clk),
        .valid_in  (softbit_mid_valid),
        .data_in   (softbit_mid_data),
        .valid_out (softbit_out_valid),
        .data_out  (softbit_out_data)
    );

endmodule
