// ============================================================================
// ilv_switch_setting.sv : self-routing, collision flag and middle replay
// ============================================================================

module ilv_switch_setting
    import ilv_pkg::*;
(
    input  logic         clk,
    input  logic         scan_en,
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

    // Settings to the middle network, and whether any of their bits is set
    output logic [47:0]  middle_read,
    output logic [47:0]  middle_write,
    output logic         middle_read_set,
    output logic         middle_write_set
);

    // Register counts, edges relative to A
    localparam int MIDDLE_DELAY = 6;    // A-4 to A+1
    localparam int TAIL_DELAY   = 5;    // A+3+L to A+7+L
    localparam int FIRST_DELAY  = 15;   // pass_start at A-13 to the line input at A+2
    localparam int LATENCY_TAP  = 11;   // A-1, before a following pass can start
    localparam int FIRST_TAP    = 7;    // A-5, first slot of the pass in the routed stage

    // Slots of a step
    localparam int STEP_SLOTS   = 32 / RECURSION_UNITS;

    // Every group below is clocked through a gate that opens while its input
    // or its own content is busy (a valid word, a set bit). A step without a
    // valid word routes to all-zero settings, flags and valid bits, so a
    // group that skips it already holds the value that it would load. Only
    // data bits beside a clear valid bit keep an older word.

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
    logic [191:0] tag_centre;
    logic [3:0]   centre_busy;

    for (genvar p = 0; p < 32; p++) begin : g_word
        assign tag_words[6*p +: 6] = {tag_valid[p], tag_bank[5*p +: 5]};
    end

    // One relay and one centre group for the eight tags of each quadrant.
    // Only the valid bits are reset, because a bank tag is read only beside
    // its valid bit.
    for (genvar q = 0; q < 4; q++) begin : g_tags
        logic        arriving;
        logic [47:0] relay_words;
        logic [47:0] centre_words;
        logic        relay_busy;
        logic        centre_busy_q;
        logic        relay_clk;
        logic        centre_clk;

        assign arriving = |tag_valid[8*q +: 8];

        ilv_clock_gate u_relay_gate (
            .clk         (clk),
            .enable      (arriving | relay_busy | ~reset_q),
            .test_enable (scan_en),
            .gated_clk   (relay_clk)
        );

        always_ff @(posedge relay_clk) begin
            relay_words <= tag_words[48*q +: 48];
            relay_busy  <= arriving;
            if (!reset_q) begin
                relay_busy <= 1'b0;
                for (int p = 0; p < 8; p++)
                    relay_words[6*p+5] <= 1'b0;
            end
        end

        ilv_clock_gate u_centre_gate (
            .clk         (clk),
            .enable      (relay_busy | centre_busy_q | ~reset_q),
            .test_enable (scan_en),
            .gated_clk   (centre_clk)
        );

        always_ff @(posedge centre_clk) begin
            centre_words  <= relay_words;
            centre_busy_q <= relay_busy;
            if (!reset_q) begin
                centre_busy_q <= 1'b0;
                for (int p = 0; p < 8; p++)
                    centre_words[6*p+5] <= 1'b0;
            end
        end

        assign tag_centre[48*q +: 48] = centre_words;
        assign centre_busy[q]         = centre_busy_q;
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
    logic         half_busy;
    logic         half_clk;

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

    ilv_clock_gate u_half_gate (
        .clk         (clk),
        .enable      ((|centre_busy) | half_busy | ~reset_q),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
        half_words <= first_words[5];
        if (!reset_q)
            for (int p = 0; p < 32; p++)
                half_words[6*p+5] <= 1'b0;
    end

    always_ff @(posedge half_clk) begin
        if (!reset_q) begin
            half_settings <= '0;
            half_conflict <= 1'b0;
            half_busy     <= 1'b0;
        end else begin
            half_settings <= {first_setting[4], first_setting[3], first_setting[2], first_setting[1], first_setting[0]};
            half_conflict <= |first_conflict;
            half_busy     <= |centre_busy;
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
    logic        routed_busy;
    logic        routed_middle_set;
    logic        routed_clk;

    ilv_clock_gate u_routed_gate (
        .clk         (clk),
        .enable      (half_busy | routed_busy | ~reset_q),
        .test_enable (scan_en),
        .gated_clk   (routed_clk)
    );

    always_ff @(posedge routed_clk) begin
        if (!reset_q) begin
            routed_lane       <= '0;
            routed_middle     <= '0;
            routed_bank       <= '0;
            routed_valid      <= '0;
            routed_flag       <= 1'b0;
            routed_busy       <= 1'b0;
            routed_middle_set <= 1'b0;
        end else begin
            routed_lane       <= half_settings[47:0];
            routed_middle     <= {second_setting[0], half_settings[79:48]};
            routed_bank       <= {second_setting[3], second_setting[2], second_setting[1]};
            routed_valid      <= valid_at_bank;
            routed_flag       <= step_flag;
            routed_busy       <= half_busy;
            routed_middle_set <= (|second_setting[0]) | (|half_settings[79:48]);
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
    logic        return_busy;
    logic        set_busy;
    logic        return_clk;
    logic        set_clk;
    logic        set_step_flag;
    logic        set_step_mask;
    logic        set_step_open;

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
        for (genvar k = 0; k < 3; k++) begin : g_stage
            assign quadrant_lane[12*q+4*k +: 4] = routed_lane[16*k+4*q +: 4];
            assign quadrant_bank[12*q+4*k +: 4] = routed_bank[16*k+4*q +: 4];
        end
    end

    ilv_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (routed_busy | return_busy | ~reset_q),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    // A step's flag reaches both of its slots, so the set group also loads
    // an even slot without a valid word whose odd slot has one, and stays
    // busy for one more edge after it takes a flag.
    ilv_clock_gate u_set_gate (
        .clk         (clk),
        .enable      (return_busy | set_busy | set_step_open | ~reset_q),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
    );

    always_ff @(posedge return_clk) begin
        if (!reset_q) begin
            return_lane   <= '0;
            return_bank   <= '0;
            return_active <= '0;
            return_flag   <= 1'b0;
            return_busy   <= 1'b0;
        end else begin
            return_lane   <= quadrant_lane;
            return_bank   <= quadrant_bank;
            return_active <= routed_valid & ~{32{routed_flag}};
            return_flag   <= routed_flag;
            return_busy   <= routed_busy;
        end
    end

    always_ff @(posedge set_clk) begin
        if (!reset_q) begin
            set_lane        <= '0;
            set_bank        <= '0;
            set_bank_active <= '0;
            set_flag        <= 1'b0;
            set_busy        <= 1'b0;
        end else begin
            set_lane        <= return_lane;
            set_bank        <= return_bank;
            set_bank_active <= return_active & ~{32{set_step_mask}};
            set_flag        <= set_step_flag;
            set_busy        <= return_busy | set_step_flag;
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
        // held result one edge later. These flops run on the free clock,
        // because a step's flag can come from either slot.
        logic slot_even;
        logic pair_flag;
        logic step_flag_held;
        logic step_event;

        assign pair_flag     = return_flag | routed_flag | (|(return_active & routed_valid));
        assign set_step_flag = slot_even ? pair_flag : step_flag_held;
        assign set_step_mask = set_step_flag;
        assign set_step_open = slot_even & routed_busy;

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
        assign set_step_open = 1'b0;
        assign flag_event    = set_flag;

    end

    // ========================================================================
    // Middle settings for the read network, edges A-4 to A+1
    // ========================================================================

    // Each stage loads while it or the stage before holds a set bit, which
    // skips idle steps and natural-order passes, whose settings are all zero.
    logic [47:0]             middle_pipe [MIDDLE_DELAY];
    logic [MIDDLE_DELAY-1:0] middle_set;

    for (genvar i = 0; i < MIDDLE_DELAY; i++) begin : g_middle
        logic [47:0] stage_in;
        logic        stage_in_set;
        logic [47:0] stage_q;
        logic        stage_set_q;
        logic        stage_clk;

        if (i == 0) begin : g_head
            assign stage_in     = routed_middle;
            assign stage_in_set = routed_middle_set;
        end else begin : g_next
            assign stage_in     = middle_pipe[i-1];
            assign stage_in_set = middle_set[i-1];
        end

        ilv_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_in_set | stage_set_q | ~reset_q),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            if (!reset_q) begin
                stage_q     <= '0;
                stage_set_q <= 1'b0;
            end else begin
                stage_q     <= stage_in;
                stage_set_q <= stage_in_set;
            end
        end

        assign middle_pipe[i] = stage_q;
        assign middle_set[i]  = stage_set_q;
    end

    assign middle_read     = middle_pipe[MIDDLE_DELAY-1];
    assign middle_read_set = middle_set[MIDDLE_DELAY-1];

    // ========================================================================
    // Replay to the write network, L + 6 after the read use
    // ========================================================================

    logic                   pass_first;
    logic [4:0]             replay_latency;
    logic                   start_clk;

    // Latency and first entry of the pass at the line input. The group holds
    // zeros and the latency of the last pass between passes.
    ilv_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (pass_start | (|start_pipe) | ~reset_q),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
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
    logic        replay_set;
    logic        replay_clk;
    logic [47:0] replay_out;

    ilv_clock_gate u_replay_gate (
        .clk         (clk),
        .enable      (middle_read_set | replay_set | ~reset_q),
        .test_enable (scan_en),
        .gated_clk   (replay_clk)
    );

    always_ff @(posedge replay_clk) begin
        if (!reset_q) begin
            replay_in  <= '0;
            replay_set <= 1'b0;
        end else begin
            replay_in  <= middle_read;
            replay_set <= middle_read_set;
        end
    end

    for (genvar n = 0; n < 2; n++) begin : g_line
        ilv_delay_line #(
            .WIDTH (24)
        ) u_line (
            .clk         (clk),
            .scan_en     (scan_en),
            .reset_n     (reset_q),
            .pass_first  (pass_first),
            .latency     (replay_latency),
            .next_active (|middle_read[24*n +: 24]),
            .data_in     (replay_in[24*n +: 24]),
            .data_out    (replay_out[24*n +: 24])
        );
    end

    // Register tail, back to the spine centre. The line gives no step valid,
    // so the first stage tests its input word for a set bit itself.
    logic [47:0]           tail_pipe [TAIL_DELAY];
    logic [TAIL_DELAY-1:0] tail_set;

    for (genvar i = 0; i < TAIL_DELAY; i++) begin : g_tail
        logic [47:0] stage_in;
        logic        stage_in_set;
        logic [47:0] stage_q;
        logic        stage_set_q;
        logic        stage_clk;

        if (i == 0) begin : g_head
            assign stage_in     = replay_out;
            assign stage_in_set = |replay_out;
        end else begin : g_next
            assign stage_in     = tail_pipe[i-1];
            assign stage_in_set = tail_set[i-1];
        end

        ilv_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_in_set | stage_set_q | ~reset_q),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            if (!reset_q) begin
                stage_q     <= '0;
                stage_set_q <= 1'b0;
            end else begin
                stage_q     <= stage_in;
                stage_set_q <= stage_in_set;
            end
        end

        assign tail_pipe[i] = stage_q;
        assign tail_set[i]  = stage_set_q;
    end

    assign middle_write     = tail_pipe[TAIL_DELAY-1];
    assign middle_write_set = tail_set[TAIL_DELAY-1];

endmodule
