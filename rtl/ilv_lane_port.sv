// ============================================================================
// ilv_lane_port.sv : lane band of a quadrant, ports and lane-side stages
// ============================================================================

module ilv_lane_port (
    input  logic         clk,
    input  logic         reset_n,

    // Read: lane band input at A+5, stages 6 to 8, lane outputs at A+6
    input  logic [135:0] read_return,
    input  logic [11:0]  read_setting,
    output logic [127:0] lane_rd_data,
    output logic [7:0]   lane_rd_valid,

    // Write: lane inputs at W+1, stages 0 to 2 towards wr_to_top
    input  logic [127:0] lane_wr_data,
    input  logic [7:0]   lane_wr_valid,
    input  logic [11:0]  write_setting,
    output logic [135:0] write_network
);

    localparam int WORD = ilv_pkg::WORD_BITS;
    localparam int PORT = ilv_pkg::PORT_BITS;

    logic         reset_q;
    logic [135:0] lane_band_q;
    logic [135:0] lane_network;
    logic [135:0] lane_in_q;

    always_ff @(posedge clk) begin
        reset_q <= reset_n;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // Crossing of the SRAM array on M5. Only the valid bits are reset,
    // because a word is read only beside its valid bit.
    always_ff @(posedge clk) begin
        lane_band_q <= read_return;
        if (!reset_q)
            for (int i = 0; i < 8; i++)
                lane_band_q[PORT*i + WORD] <= 1'b0;
    end

    // Read stage k takes the setting of write stage 8-k
    ilv_qnetwork #(
        .ASCENDING (1'b0),
        .WIDTH     (PORT)
    ) u_read_stages (
        .data_in  (lane_band_q),
        .setting  ({read_setting[3:0], read_setting[7:4], read_setting[11:8]}),
        .data_out (lane_network)
    );

    // The valid flags take the reset straight from the port, so that
    // lane_rd_valid is low from the first edge of a main reset. The data
    // flops have no reset.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lane_rd_valid <= '0;
        end else begin
            for (int i = 0; i < 8; i++)
                lane_rd_valid[i] <= lane_network[PORT*i + WORD];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++)
            lane_rd_data[WORD*i +: WORD] <= lane_network[PORT*i +: WORD];
    end

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            lane_in_q[PORT*i +: PORT] <= {lane_wr_valid[i], lane_wr_data[WORD*i +: WORD]};
            if (!reset_q)
                lane_in_q[PORT*i + WORD] <= 1'b0;
        end
    end

    ilv_qnetwork #(
        .ASCENDING (1'b1),
        .WIDTH     (PORT)
    ) u_write_stages (
        .data_in  (lane_in_q),
        .setting  (write_setting),
        .data_out (write_network)
    );

endmodule
