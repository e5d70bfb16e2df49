// ============================================================================
// ilv_switch_setting.sv : self-routing, collision flag and middle replay
// ============================================================================

module ilv_switch_setting
    import ilv_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,

    // Pass control
    input  logic         pass_start,
    input  logic [4:0]   pass_latency,

    // Tags from the quadrants
    input  logic [159:0] tag_bank,
    input  logic [31:0]  tag_valid,

    // Settings to the quadrants
    output logic [47:0]  set_lane,
    output logic [47:0]  set_bank,
    output logic [31:0]  set_bank_active,
    output logic         set_flag,

    // One pulse for each flagged step
    output logic         flag_event,

    // Settings to the middle network
    output logic [47:0]  middle_read,
    output logic [47:0]  middle_write
);

    // Register counts, edges relative to A
    localparam int MIDDLE_DELAY = 6;    // A-4 to A+1
    localparam int TAIL_DELAY   = 5;    // A+3+L to A+7+L
    localparam int FIRST_DELAY  = 15;   // pass_start at A-13 to the line input at A+2
    localparam int LATENCY_TAP  = 11;   // A-1, before a following pass can start
    localparam int FIRST_TAP    = 7;    // A-5, first slot of the pass in the routed stage

    // Slots of a step
    localparam int STEP_SLOTS   = 32 / RECURSION_UNITS;

    // ========================================================================
    // Local reset
    // ========================================================================

    logic reset_q;

    always_ff @(posedge clk) begin
        reset_q <= reset_n;
    end

    // ========================================================================
    // Tag transport
    // ========================================================================

    logic [191:0] tag_words;
    logic [191:0] tag_relay;
    logic [191:0] tag_centre;

    for (genvar p = 0; p < 32; p++) begin : g_word
        assign tag_words[6*p +: 6] = {tag_valid[p], tag_bank[5*p +: 5]};
    end

    // Only the valid bits are reset, because a bank tag is read only beside
    // its valid bit.
    always_ff @(posedge clk) begin
        tag_relay  <= tag_words;
        tag_centre <= tag_relay;
        if (!reset_q)
            for (int p = 0; p < 32; p++) begin
                tag_relay[6*p+5]  <= 1'b0;
                tag_centre[6*p+5] <= 1'b0;
            end
    end

    // ========================================================================
    // Routing, stages 0 to 4
    // ========================================================================

    logic [191:0] first_words [6];
    logic [15:0]  first_setting [5];
    logic [4:0]   first_conflict;
    logic [191:0] half_words;
    logic [79:0]  half_settings;
    logic         half_conflict;

    assign first_words[0] = tag_centre;

    for (genvar k = 0; k < 5; k++) begin : g_first
        ilv_route_stage #(
            .PAIR_BIT (k),
            .CHECK    (k == 4)
        ) u_stage (
            .words_in  (first_words[k]),
            .words_out (first_words[k+1]),
            .setting   (first_setting[k]),
            .conflict  (first_conflict[k])
        );
    end

    always_ff @(posedge clk) begin
        half_words <= first_words[5];
        if (!reset_q)
            for (int p = 0; p < 32; p++)
                half_words[6*p+5] <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (!reset_q) begin
            half_settings <= '0;
            half_conflict <= 1'b0;
        end else begin
            half_settings <= {first_setting[4], first_setting[3], first_setting[2], first_setting[1], first_setting[0]};
            half_conflict <= |first_conflict;
        end
    end

    // ========================================================================
    // Routing, stages 5 to 8
    // ========================================================================

    logic [191:0] second_words [5];
    logic [15:0]  second_setting [4];
    logic [3:0]   second_conflict;
    logic         step_flag;

    assign second_words[0] = half_words;

    for (genvar k = 0; k < 4; k++) begin : g_second
        ilv_route_stage #(
            .PAIR_BIT (3 - k),
            .CHECK    (1'b1)
        ) u_stage (
            .words_in  (second_words[k]),
            .words_out (second_words[k+1]),
            .setting   (second_setting[k]),
            .conflict  (second_conflict[k])
        );
    end

    assign step_flag = half_conflict | (|second_conflict);

    // Valid words at their banks
    logic [31:0] valid_at_bank;

    for (genvar p = 0; p < 32; p++) begin : g_valid
        assign valid_at_bank[p] = second_words[4][6*p+5];
    end

    // Settings of the step, edge A-5
    logic [47:0] routed_lane;
    logic [47:0] routed_middle;
    logic [47:0] routed_bank;
    logic [31:0] routed_valid;
    logic        routed_flag;

    always_ff @(posedge clk) begin
        if (!reset_q) begin
            routed_lane   <= '0;
            routed_middle <= '0;
            routed_bank   <= '0;
            routed_valid  <= '0;
            routed_flag   <= 1'b0;
        end else begin
            routed_lane   <= half_settings[47:0];
            routed_middle <= {second_setting[0], half_settings[79:48]};
            routed_bank   <= {second_setting[3], second_setting[2], second_setting[1]};
            routed_valid  <= valid_at_bank;
            routed_flag   <= step_flag;
        end
    end

    // ========================================================================
    // Return to the quadrants
    // ========================================================================

    // Quadrant q takes switches 4q to 4q+3 of each outer stage, as bit 4k+j
    logic [47:0] quadrant_lane;
    logic [47:0] quadrant_bank;
    logic [47:0] return_lane;
    logic [47:0] return_bank;
    logic [31:0] return_active;
    logic        return_flag;
    logic        set_step_flag;
    logic        set_step_mask;

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
        for (genvar k = 0; k < 3; k++) begin : g_stage
            assign quadrant_lane[12*q+4*k +: 4] = routed_lane[16*k+4*q +: 4];
            assign quadrant_bank[12*q+4*k +: 4] = routed_bank[16*k+4*q +: 4];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_q) begin
            return_lane     <= '0;
            return_bank     <= '0;
            return_active   <= '0;
            return_flag     <= 1'b0;
            set_lane        <= '0;
            set_bank        <= '0;
            set_bank_active <= '0;
            set_flag        <= 1'b0;
        end else begin
            return_lane     <= quadrant_lane;
            return_bank     <= quadrant_bank;
            return_active   <= routed_valid & ~{32{routed_flag}};
            return_flag     <= routed_flag;
            set_lane        <= return_lane;
            set_bank        <= return_bank;
            set_bank_active <= return_active & ~{32{set_step_mask}};
            set_flag        <= set_step_flag;
        end
    end

    // ========================================================================
    // Step flag over the slots of a step
    // ========================================================================

    logic [FIRST_DELAY-1:0] start_pipe;

    if (STEP_SLOTS == 2) begin : g_step_pair

        // The even slot of a step is in the return stage while its odd slot
        // is in the routed stage, so both slots' flags and banks are compared
        // at the edge that moves the even slot on. The odd slot takes the
        // held result one edge later.
        logic slot_even;
        logic pair_flag;
        logic step_flag_held;
        logic step_event;

        assign pair_flag     = return_flag | routed_flag | (|(return_active & routed_valid));
        assign set_step_flag = slot_even ? pair_flag : step_flag_held;
        assign set_step_mask = set_step_flag;

        // Slots of a pass follow each other without a gap, and every pass
        // has an even number of them. The phase runs free between passes, so
        // the slot ahead of a pass's first one is made odd, or it would pair
        // with that slot and could raise a flag and an event of its own.
        always_ff @(posedge clk) begin
            if (!reset_q) begin
                slot_even      <= 1'b0;
                step_flag_held <= 1'b0;
                step_event     <= 1'b0;
            end else begin
                slot_even      <= start_pipe[FIRST_TAP] | (~slot_even & ~start_pipe[FIRST_TAP-1]);
                step_flag_held <= pair_flag;
                step_event     <= slot_even & pair_flag;
            end
        end

        assign flag_event = step_event;

    end else begin : g_step_single

        // Each slot is a step, and return_active is already masked
        assign set_step_flag = return_flag;
        assign set_step_mask = 1'b0;
        assign flag_event    = set_flag;

    end

    // ========================================================================
    // Middle settings for the read network, edges A-4 to A+1
    // ========================================================================

    logic [47:0] middle_pipe [MIDDLE_DELAY];

    always_ff @(posedge clk) begin
        if (!reset_q) begin
            for (int i = 0; i < MIDDLE_DELAY; i++)
                middle_pipe[i] <= '0;
        end else begin
            middle_pipe[0] <= routed_middle;
            for (int i = 1; i < MIDDLE_DELAY; i++)
                middle_pipe[i] <= middle_pipe[i-1];
        end
    end

    assign middle_read = middle_pipe[MIDDLE_DELAY-1];

    // ========================================================================
    // Replay to the write network, L + 6 after the read use
    // ========================================================================

    logic                   pass_first;
    logic [4:0]             replay_latency;

    // Latency and first entry of the pass at the line input
    always_ff @(posedge clk) begin
        if (!reset_q) begin
            start_pipe     <= '0;
            replay_latency <= 5'd0;
        end else begin
            start_pipe <= {start_pipe[FIRST_DELAY-2:0], pass_start};
            if (start_pipe[LATENCY_TAP])
                replay_latency <= pass_latency;
        end
    end

    assign pass_first = start_pipe[FIRST_DELAY-1];

    // Line input, beside the SRAMs
    logic [47:0] replay_in;
    logic [47:0] replay_out;

    always_ff @(posedge clk) begin
        if (!reset_q)
            replay_in <= '0;
        else
            replay_in <= middle_read;
    end

    for (genvar n = 0; n < 2; n++) begin : g_line
        ilv_delay_line #(
            .WIDTH (24)
        ) u_line (
            .clk        (clk),
            .reset_n    (reset_q),
            .pass_first (pass_first),
            .latency    (replay_latency),
            .data_in    (replay_in[24*n +: 24]),
            .data_out   (replay_out[24*n +: 24])
        );
    end

    // Register tail, back to the spine centre
    logic [47:0] tail_pipe [TAIL_DELAY];

    always_ff @(posedge clk) begin
        if (!reset_q) begin
            for (int i = 0; i < TAIL_DELAY; i++)
                tail_pipe[i] <= '0;
        end else begin
            tail_pipe[0] <= replay_out;
            for (int i = 1; i < TAIL_DELAY; i++)
                tail_pipe[i] <= tail_pipe[i-1];
        end
    end

    assign middle_write = tail_pipe[TAIL_DELAY-1];

endmodule
