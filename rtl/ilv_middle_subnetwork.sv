// ============================================================================
// ilv_middle_subnetwork.sv : one 4x4 subnetwork of the middle stages
// ============================================================================

// Local position m is network position v + 8m, which is position v of
// quadrant m. Local switch k of a stage is network switch 8k + v.
module ilv_middle_subnetwork (
    input  logic        clk,
    input  logic        reset_n,

    // Settings of write stages 3, 4 and 5, two bits each
    input  logic [5:0]  read_setting,
    input  logic [5:0]  write_setting,

    // Read network, stages 3 to 5
    input  logic [67:0] read_in,
    output logic [67:0] read_out,

    // Write network, stages 3 to 5
    input  logic [67:0] write_in,
    output logic [67:0] write_out
);

    logic [5:0]  read_select;
    logic [5:0]  write_select;
    logic [67:0] read_stage3;
    logic [67:0] read_stage4;
    logic [67:0] read_stage5;
    logic [67:0] write_stage3;
    logic [67:0] write_stage4;
    logic [67:0] write_stage5;

    logic        reset_q;

    always_ff @(posedge clk) begin
        reset_q <= reset_n;
    end

    // Setting registers
    always_ff @(posedge clk) begin
        if (!reset_q) begin
            read_select  <= 6'd0;
            write_select <= 6'd0;
        end else begin
            read_select  <= read_setting;
            write_select <= write_setting;
        end
    end

    // Read stages take the write settings in reverse order
    ilv_switch_column #(
        .POSITIONS (4),
        .PAIR_BIT  (0),
        .WIDTH     (17)
    ) u_read_stage3 (
        .data_in  (read_in),
        .setting  (read_select[5:4]),
        .data_out (read_stage3)
    );

    ilv_switch_column #(
        .POSITIONS (4),
        .PAIR_BIT  (1),
        .WIDTH     (17)
    ) u_read_stage4 (
        .data_in  (read_stage3),
        .setting  (read_select[3:2]),
        .data_out (read_stage4)
    );

    ilv_switch_column #(
        .POSITIONS (4),
        .PAIR_BIT  (0),
        .WIDTH     (17)
    ) u_read_stage5 (
        .data_in  (read_stage4),
        .setting  (read_select[1:0]),
        .data_out (read_stage5)
    );

    // Write stages
    ilv_switch_column #(
        .POSITIONS (4),
        .PAIR_BIT  (0),
        .WIDTH     (17)
    ) u_write_stage3 (
        .data_in  (write_in),
        .setting  (write_select[1:0]),
        .data_out (write_stage3)
    );

    ilv_switch_column #(
        .POSITIONS (4),
        .PAIR_BIT  (1),
        .WIDTH     (17)
    ) u_write_stage4 (
        .data_in  (write_stage3),
        .setting  (write_select[3:2]),
        .data_out (write_stage4)
    );

    ilv_switch_column #(
        .POSITIONS (4),
        .PAIR_BIT  (0),
        .WIDTH     (17)
    ) u_write_stage5 (
        .data_in  (write_stage4),
        .setting  (write_select[5:4]),
        .data_out (write_stage5)
    );

    // Output registers. Only the valid bits are reset, because a word is
    // read only beside its valid bit.
    always_ff @(posedge clk) begin
        read_out  <= read_stage5;
        write_out <= write_stage5;
        if (!reset_q)
            for (int m = 0; m < 4; m++) begin
                read_out[17*m + 16]  <= 1'b0;
                write_out[17*m + 16] <= 1'b0;
            end
    end

endmodule
