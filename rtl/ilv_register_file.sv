// ============================================================================
// ilv_register_file.sv : registers, counters and LDPC table on clk
// ============================================================================

module ilv_register_file (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // Request from the reg_clk side, held while request_level is high
    input  logic        request_level,
    input  logic        request_write,
    input  logic [11:0] request_address,
    input  logic [23:0] request_wdata,

    // Response, held while acknowledge_level is high
    output logic        acknowledge_level,
    output logic [31:0] response_rdata,
    output logic        response_error,

    // Status and events
    input  logic        status_running,
    input  logic        status_queued,
    input  logic        status_locked,
    input  logic        flag_event,
    input  logic        pass_event,
    input  logic        error_event,
    input  logic [31:0] collision_bits,

    // LDPC table prefetch
    input  logic        table_prefetch,
    input  logic [7:0]  table_address,
    output logic [23:0] table_data,

    // Recursion registers
    output logic [17:0] rec_start,
    output logic [17:0] rec_step,
    output logic [17:0] rec_step2,
    output logic [14:0] rec_lane,
    output logic [53:0] rec_period,
    output logic [1:0]  dil_s
);

    localparam logic [31:0] ID_VALUE = 32'h494C_5631;

    // ========================================================================
    // Local reset
    // ========================================================================

    // A main reset reaches these flops one edge after the synchronizer
    logic reset_q;

    always_ff @(posedge clk) begin
        reset_q <= reset_n;
    end

    // ========================================================================
    // Request crossing
    // ========================================================================

    logic       request_seen;
    logic [1:0] settle;
    logic [1:0] access_pipe;
    logic       start;

    ilv_sync u_request_sync (
        .clk      (clk),
        .reset_n  (reset_q),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    always_ff @(posedge clk) begin
        if (!reset_q)
            settle <= 2'b00;
        else
            settle <= {settle[0], 1'b1};
    end

    assign start = request_seen & ~(|access_pipe) & ~acknowledge_level;

    // ========================================================================
    // Address decode
    // ========================================================================

    logic        table_hit;
    logic        address_known;
    logic        read_only;
    logic [31:0] read_value;
    logic        access_error;
    logic        write_strobe;
    logic        table_access;

    logic [15:0] flag_count;
    logic [15:0] pass_count;
    logic [15:0] error_count;
    logic [15:0] collision_count;

    assign table_hit = request_address[11:8] == 4'h1;

    always_comb begin
        read_value    = 32'd0;
        address_known = 1'b1;
        read_only     = 1'b0;
        case (request_address)
            12'h000: begin
                read_value = ID_VALUE;
                read_only  = 1'b1;
            end
            12'h001: begin
                read_value = {29'd0, status_locked, status_queued, status_running};
                read_only  = 1'b1;
            end
            12'h002: read_value = {16'd0, flag_count};
            12'h003: read_value = {16'd0, pass_count};
            12'h004: read_value = {16'd0, error_count};
            12'h005: read_value = {16'd0, collision_count};
            12'h010: read_value = {11'd0, rec_start[17:13], 3'd0, rec_start[12:0]};
            12'h011: read_value = {11'd0, rec_step[17:13], 3'd0, rec_step[12:0]};
            12'h012: read_value = {11'd0, rec_step2[17:13], 3'd0, rec_step2[12:0]};
            12'h013: read_value = {11'd0, rec_lane[14:10], 3'd0, rec_lane[9:5], 3'd0, rec_lane[4:0]};
            12'h014: read_value = {11'd0, rec_period[17:13], 3'd0, rec_period[12:0]};
            12'h015: read_value = {11'd0, rec_period[35:31], 3'd0, rec_period[30:18]};
            12'h016: read_value = {11'd0, rec_period[53:49], 3'd0, rec_period[48:36]};
            12'h018: read_value = {30'd0, dil_s};
            default: address_known = table_hit;
        endcase
    end

    // The table has one port, which a queued or running LDPC pass owns
    assign access_error = ~address_known | (request_write & read_only) | (table_hit & status_locked);
    assign write_strobe = start & request_write & ~access_error;
    assign table_access = start & table_hit & ~access_error;

    // ========================================================================
    // Recursion registers
    // ========================================================================

    logic [6:0]  split_load;
    logic [17:0] split_word;
    logic [14:0] lane_word;
    logic [17:0] rec_period1;
    logic [17:0] rec_period2;
    logic [17:0] rec_period3;
    logic        dil_load;

    assign split_word = {request_wdata[20:16], request_wdata[12:0]};
    assign lane_word  = {request_wdata[20:16], request_wdata[12:8], request_wdata[4:0]};

    for (genvar i = 0; i < 7; i++) begin : g_load
        assign split_load[i] = write_strobe & (request_address == 12'h010 + 12'(i));
    end

    assign dil_load = write_strobe & (request_address == 12'h018);

    ilv_gated_register #(.WIDTH(18)) u_rec_start (
        .clk      (clk),
        .reset_n  (reset_q),
        .scan_en  (scan_en),
        .load     (split_load[0]),
        .data_in  (split_word),
        .data_out (rec_start)
    );

    ilv_gated_register #(.WIDTH(18)) u_rec_step (
        .clk      (clk),
        .reset_n  (reset_q),
        .scan_en  (scan_en),
        .load     (split_load[1]),
        .data_in  (split_word),
        .data_out (rec_step)
    );

    ilv_gated_register #(.WIDTH(18)) u_rec_step2 (
        .clk      (clk),
        .reset_n  (reset_q),
        .scan_en  (scan_en),
        .load     (split_load[2]),
        .data_in  (split_word),
        .data_out (rec_step2)
    );

    ilv_gated_register #(.WIDTH(15)) u_rec_lane (
        .clk      (clk),
        .reset_n  (reset_q),
        .scan_en  (scan_en),
        .load     (split_load[3]),
        .data_in  (lane_word),
        .data_out (rec_lane)
    );

    ilv_gated_register #(.WIDTH(18)) u_rec_period1 (
        .clk      (clk),
        .reset_n  (reset_q),
        .scan_en  (scan_en),
        .load     (split_load[4]),
        .data_in  (split_word),
        .data_out (rec_period1)
    );

    ilv_gated_register #(.WIDTH(18)) u_rec_period2 (
        .clk      (clk),
        .reset_n  (reset_q),
        .scan_en  (scan_en),
        .load     (split_load[5]),
        .data_in  (split_word),
        .data_out (rec_period2)
    );

    ilv_gated_register #(.WIDTH(18)) u_rec_period3 (
        .clk      (clk),
        .reset_n  (reset_q),
        .scan_en  (scan_en),
        .load     (split_load[6]),
        .data_in  (split_word),
        .data_out (rec_period3)
    );

    assign rec_period = {rec_period3, rec_period2, rec_period1};

    always_ff @(posedge clk) begin
        if (!reset_q)
            dil_s <= 2'd0;
        else if (dil_load)
            dil_s <= request_wdata[1:0];
    end

    // ========================================================================
    // Counters
    // ========================================================================

    logic [5:0] collision_sum;
    logic [5:0] collision_total;

    always_comb begin
        collision_sum = 6'd0;
        for (int i = 0; i < 32; i++)
            collision_sum = collision_sum + 6'(collision_bits[i]);
    end

    always_ff @(posedge clk) begin
        if (!reset_q)
            collision_total <= 6'd0;
        else
            collision_total <= collision_sum;
    end

    ilv_event_counter #(.STEP_BITS(1)) u_flag_count (
        .clk       (clk),
        .reset_n   (reset_q),
        .clear     (write_strobe & (request_address == 12'h002)),
        .increment (flag_event),
        .count     (flag_count)
    );

    ilv_event_counter #(.STEP_BITS(1)) u_pass_count (
        .clk       (clk),
        .reset_n   (reset_q),
        .clear     (write_strobe & (request_address == 12'h003)),
        .increment (pass_event),
        .count     (pass_count)
    );

    ilv_event_counter #(.STEP_BITS(1)) u_error_count (
        .clk       (clk),
        .reset_n   (reset_q),
        .clear     (write_strobe & (request_address == 12'h004)),
        .increment (error_event),
        .count     (error_count)
    );

    ilv_event_counter #(.STEP_BITS(6)) u_collision_count (
        .clk       (clk),
        .reset_n   (reset_q),
        .clear     (write_strobe & (request_address == 12'h005)),
        .increment (collision_total),
        .count     (collision_count)
    );

    // ========================================================================
    // LDPC table
    // ========================================================================

    logic        table_enable;
    logic        table_write;
    logic [7:0]  table_row;
    logic [23:0] table_wdata;
    logic [31:0] table_word;

    // Inputs registered beside the macro. The prefetch never meets an access,
    // because the lock is up from the acceptance of an LDPC command.
    always_ff @(posedge clk) begin
        if (!reset_q) begin
            table_enable <= 1'b0;
            table_write  <= 1'b0;
            table_row    <= 8'd0;
            table_wdata  <= 24'd0;
        end else if (table_prefetch) begin
            table_enable <= 1'b1;
            table_write  <= 1'b0;
            table_row    <= table_address;
        end else if (table_access) begin
            table_enable <= 1'b1;
            table_write  <= request_write;
            table_row    <= request_address[7:0];
            table_wdata  <= request_wdata[23:0];
        end else begin
            table_enable <= 1'b0;
            table_write  <= 1'b0;
        end
    end

    ilv_sram_256x32 u_table (
        .clk        (clk),
        .enable     (table_enable),
        .write      (table_write),
        .address    (table_row),
        .write_data ({8'd0, table_wdata}),
        .read_data  (table_word)
    );

    assign table_data = table_word[23:0];

    // ========================================================================
    // Response
    // ========================================================================

    logic table_read;

    // The acknowledge resets high and falls at the first low sample of the
    // request after the reset (settle[1] skips the synchronizer's reset
    // value). A request left high across the reset is never performed, and
    // the reg_clk side starts no request before it sees the fall.
    // That side takes its first sample at its third edge after rst_n rises,
    // which must follow the first clk edge of the local reset, two edges
    // after rst_n falls. This holds while the clk period is under the reg_clk
    // period.
    always_ff @(posedge clk) begin
        if (!reset_q) begin
            access_pipe       <= 2'b00;
            table_read        <= 1'b0;
            acknowledge_level <= 1'b1;
        end else begin
            access_pipe <= {access_pipe[0], start};
            if (start)
                table_read <= table_access & ~request_write;
            if (access_pipe[1])
                acknowledge_level <= 1'b1;
            else if (settle[1] & ~request_seen)
                acknowledge_level <= 1'b0;
        end
    end

    // The response word has no reset and keeps its value through a main
    // reset, because the reg_clk side may take a reply in the edges before
    // it has synchronized the main-reset flag.
    always_ff @(posedge clk) begin
        if (reset_q) begin
            if (start) begin
                response_rdata <= request_write ? 32'd0 : read_value;
                response_error <= access_error;
            end else if (access_pipe[1] & table_read) begin
                response_rdata <= {8'd0, table_word[23:0]};
            end
        end
    end

endmodule
