// ============================================================================
// ilv_quadrant_fence_tb.sv : passes at the fence, 32 recursion units
// ============================================================================

`timescale 1ns/1ps

module ilv_quadrant_fence_tb;

    // ========================================================================
    // Sizes and timing
    // ========================================================================

    localparam int  UNITS       = 32;
    localparam int  LANES       = 32;
    localparam int  WORDS       = 1024;
    localparam int  WORD        = 16;
    localparam int  EDGES       = 16384;
    localparam int  SHOWN       = 6;
    localparam real PERIOD_NS   = 0.888;

    // Edges counted from A of a step
    localparam int  ISSUE_LEAD  = 12;   // step_issue and pass_start sampled at A-12
    localparam int  TAG_LAG     = 8;    // tags launched at A-9, seen at A-8
    localparam int  SETTING_LAG = 6;    // tags seen at A-8, settings launched at A-3
    localparam int  READ_LAG    = 7;    // lane_rd launched at A+6, seen at A+7
    localparam int  RETURN_LAG  = 6;    // lane_wr launched at A+6+L, sampled at A+7+L
    localparam int  FENCE_LAG   = 13;

    // Passes of a case
    localparam int  FILL        = 0;
    localparam int  FIRST       = 1;
    localparam int  SECOND      = 2;
    localparam int  READBACK    = 3;
    localparam int  CASES       = 6;

    localparam int  FILL_LATENCY     = 4;
    localparam int  READBACK_LATENCY = 2;
    localparam int  ARRAY_BASE       = 337;
    localparam int  QUIET            = 40;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic         clk = 1'b0;
    logic         reset_n = 1'b0;

    logic [511:0] lane_rd_data;
    logic [31:0]  lane_rd_valid;
    logic [511:0] lane_wr_data = '0;
    logic [31:0]  lane_wr_valid = '0;

    logic         pass_start = 1'b0;
    logic [2:0]   pass_mode = ilv_pkg::MODE_QPP;
    logic         pass_order = 1'b0;
    logic [1:0]   pass_kind = ilv_pkg::KIND_READ;
    logic [4:0]   pass_latency = '0;
    logic [2:0]   pass_lanes = 3'd5;
    logic [12:0]  pass_window = 13'd1;
    logic [9:0]   pass_base = '0;
    logic         step_issue = 1'b0;

    logic [159:0] tag_bank;
    logic [31:0]  tag_valid;
    logic [31:0]  set_bank_active;
    logic [543:0] rd_to_top;
    logic [543:0] rd_from_top = '0;
    logic [543:0] wr_to_top;
    logic [543:0] wr_from_top = '0;
    logic [31:0]  row_collision;
    logic [31:0]  scan_out;

    for (genvar q = 0; q < 4; q++) begin : g_quad
        ilv_quadrant #(
            .RECURSION_UNITS (UNITS)
        ) u_quad (
            .clk             (clk),
            .reset_n         (reset_n),
            .quad_index      (2'(q)),
            .scan_en         (1'b0),
            .scan_in         (8'd0),
            .scan_out        (scan_out[8*q +: 8]),
            .lane_rd_data    (lane_rd_data[128*q +: 128]),
            .lane_rd_valid   (lane_rd_valid[8*q +: 8]),
            .lane_wr_data    (lane_wr_data[128*q +: 128]),
            .lane_wr_valid   (lane_wr_valid[8*q +: 8]),
            .pass_start      (pass_start),
            .pass_mode       (pass_mode),
            .pass_order      (pass_order),
            .pass_kind       (pass_kind),
            .pass_latency    (pass_latency),
            .pass_lanes      (pass_lanes),
            .pass_window     (pass_window),
            .pass_base       (pass_base),
            .pass_rec_start  (18'd0),
            .pass_rec_step   (18'd0),
            .pass_rec_step2  (18'd0),
            .pass_rec_lane   (15'd0),
            .pass_rec_period (54'd0),
            .pass_dil_s      (2'd0),
            .step_issue      (step_issue),
            .step_entry      (1'b0),
            .step_entry_data (24'd0),
            .tag_bank        (tag_bank[40*q +: 40]),
            .tag_valid       (tag_valid[8*q +: 8]),
            .set_lane        (12'd0),
            .set_bank        (12'd0),
            .set_bank_active (set_bank_active[8*q +: 8]),
            .set_flag        (1'b0),
            .rd_to_top       (rd_to_top[136*q +: 136]),
            .rd_from_top     (rd_from_top[136*q +: 136]),
            .wr_to_top       (wr_to_top[136*q +: 136]),
            .wr_from_top     (wr_from_top[136*q +: 136]),
            .row_collision   (row_collision[8*q +: 8])
        );
    end

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // ========================================================================
    // Spine
    // ========================================================================

    // Natural order puts lane l on bank l, where every switch of the self-
    // routing rule stays clear and no step is flagged. The spine therefore
    // drives clear settings and takes the bank activity from the valid tags.
    // The tags are checked against this below.
    logic [31:0] activity_pipe [SETTING_LAG];

    initial begin
        for (int k = 0; k < SETTING_LAG; k++)
            activity_pipe[k] = '0;
    end

    always @(posedge clk) begin
        activity_pipe[0] <= reset_n ? tag_valid : '0;
        for (int k = 1; k < SETTING_LAG; k++)
            activity_pipe[k] <= activity_pipe[k-1];
    end

    assign set_bank_active = activity_pipe[SETTING_LAG-1];

    // Middle stages, one register each way
    always @(posedge clk) begin
        rd_from_top <= reset_n ? rd_to_top : '0;
        wr_from_top <= reset_n ? wr_to_top : '0;
    end

    // ========================================================================
    // Plan
    // ========================================================================

    // Steps by their edge A
    logic        step_planned [EDGES];
    logic        step_first   [EDGES];
    logic [1:0]  step_kind    [EDGES];
    int          step_latency [EDGES];
    int          step_window  [EDGES];
    int          step_base    [EDGES];
    int          step_index   [EDGES];
    int          step_case    [EDGES];
    int          step_role    [EDGES];

    logic        reset_planned [EDGES];
    int          edge_case     [EDGES];

    // Lane returns by the edge that drives them
    logic        return_planned [EDGES];
    logic        return_modify  [EDGES];
    int          return_offset  [EDGES];

    string       case_name   [CASES];
    string       role_name   [4];
    int          case_misses [CASES];
    int          case_lines  [CASES];
    int          last_edge;

    logic [WORD-1:0] image [LANES][WORDS];

    function automatic logic [WORD-1:0] fill_word(input int bank, input int offset);
        return {1'b0, 5'(bank), 10'(offset)};
    endfunction

    function automatic logic [WORD-1:0] new_word(input int bank, input int offset);
        return {1'b1, 5'(bank), 10'(offset)};
    endfunction

    // Pass of natural order and 32 lanes whose step 0 is at edge a0
    task automatic plan_pass(input int index, input int role, input int a0, input logic [1:0] kind,
                             input int latency, input int window, input int base);
        for (int t = 0; t < window; t++) begin
            step_planned[a0 + t] = 1'b1;
            step_first[a0 + t]   = t == 0;
            step_kind[a0 + t]    = kind;
            step_latency[a0 + t] = latency;
            step_window[a0 + t]  = window;
            step_base[a0 + t]    = base;
            step_index[a0 + t]   = t;
            step_case[a0 + t]    = index;
            step_role[a0 + t]    = role;
        end
    endtask

    // A case starts with a reset and fills every bank. Pass A is a read-
    // modify-write at L = 1, and B reads the same array, issued `late` edges
    // after the fence of A. The readback reads every bank word.
    task automatic plan_case(input int index, input string name, input int window,
                             input int second_latency, input int late, inout int at);
        int reset_edge;
        int fill_a0;
        int first_a0;
        int second_a0;
        int readback_a0;

        case_name[index] = name;
        reset_edge  = at;
        fill_a0     = reset_edge + 4 + QUIET + ISSUE_LEAD;
        first_a0    = fill_a0 + WORDS + FILL_LATENCY + FENCE_LAG + QUIET;
        second_a0   = first_a0 + window + FENCE_LAG + late;
        readback_a0 = second_a0 + window + second_latency + FENCE_LAG + QUIET;

        for (int e = reset_edge; e < reset_edge + 4; e++)
            reset_planned[e] = 1'b1;
        plan_pass(index, FILL, fill_a0, ilv_pkg::KIND_WRITE, FILL_LATENCY, WORDS, 0);
        plan_pass(index, FIRST, first_a0, ilv_pkg::KIND_MODIFY, 1, window, ARRAY_BASE);
        plan_pass(index, SECOND, second_a0, ilv_pkg::KIND_READ, second_latency, window, ARRAY_BASE);
        plan_pass(index, READBACK, readback_a0, ilv_pkg::KIND_READ, READBACK_LATENCY, WORDS, 0);

        at = readback_a0 + WORDS + READBACK_LATENCY + RETURN_LAG + QUIET;
        for (int e = reset_edge; e < at; e++)
            edge_case[e] = index;
    endtask

    initial begin
        int at;

        for (int e = 0; e < EDGES; e++) begin
            step_planned[e]   = 1'b0;
            reset_planned[e]  = 1'b0;
            return_planned[e] = 1'b0;
            edge_case[e]      = 0;
        end
        for (int b = 0; b < LANES; b++)
            for (int o = 0; o < WORDS; o++)
                image[b][o] = 'x;

        role_name[FILL]     = "fill";
        role_name[FIRST]    = "pass A";
        role_name[SECOND]   = "pass B";
        role_name[READBACK] = "readback";

        at = 1;
        plan_case(0, "B at L = 2 at the fence",  1, 2,  0, at);
        plan_case(1, "B at L = 32 at the fence", 1, 32, 0, at);
        plan_case(2, "B at L = 1 at the fence",  1, 1,  0, at);
        plan_case(3, "B at L = 2 one edge late", 1, 2,  1, at);
        plan_case(4, "B at L = 2 ten edges late", 1, 2, 10, at);
        plan_case(5, "W = 2, B at L = 2 at the fence", 2, 2, 0, at);
        last_edge = at;
        if (last_edge + ISSUE_LEAD + 2 >= EDGES)
            $fatal(1, "plan of %0d edges exceeds %0d", last_edge, EDGES);

        for (int k = 0; k < CASES; k++) begin
            case_misses[k] = 0;
            case_lines[k]  = 0;
        end
    end

    // ========================================================================
    // Steps, lanes and checks
    // ========================================================================

    int edge_count = 0;

    task automatic miss(input int index, input int count, input string text);
        case_lines[index]++;
        case_misses[index] = case_misses[index] + count;
        if (case_lines[index] <= SHOWN)
            $display("  %s: %s", case_name[index], text);
    endtask

    function automatic string expected_source(input logic [WORD-1:0] word);
        if (word[WORD-1])
            return "the word of pass A";
        return "the fill word";
    endfunction

    always @(posedge clk) begin
        int a;
        int offset;
        int wrong;
        int shown;
        string note;
        logic [WORD-1:0] got;
        logic [WORD-1:0] expected;

        edge_count = edge_count + 1;

        // Tags of the step at A = this edge + 8
        a = edge_count + TAG_LAG;
        if (a < EDGES && step_planned[a]) begin
            for (int l = 0; l < LANES; l++)
                if (!tag_valid[l] || tag_bank[5*l +: 5] != 5'(l))
                    miss(step_case[a], 1, $sformatf("%s step %0d: lane %0d tag %0d valid %0b, the spine routes lane l to bank l",
                                                 role_name[step_role[a]], step_index[a], l, tag_bank[5*l +: 5], tag_valid[l]));
        end else if (tag_valid != '0) begin
            miss(edge_case[edge_count], 1, $sformatf("tag_valid %h at edge %0d without a step", tag_valid, edge_count));
        end

        if (row_collision != '0)
            miss(edge_case[edge_count], 1, $sformatf("row_collision %h at edge %0d", row_collision, edge_count));

        // Lane words of the step at A = this edge - 7
        a = edge_count - READ_LAG;
        if (a >= 0 && step_planned[a]) begin
            offset = (step_base[a] + step_index[a]) % WORDS;
            if (step_kind[a] != ilv_pkg::KIND_WRITE) begin
                wrong = 0;
                for (int l = LANES - 1; l >= 0; l--) begin
                    if (!lane_rd_valid[l] || lane_rd_data[WORD*l +: WORD] !== image[l][offset]) begin
                        wrong = wrong + 1;
                        shown = l;
                    end
                end
                if (wrong != 0) begin
                    got      = lane_rd_data[WORD*shown +: WORD];
                    expected = image[shown][offset];
                    if (lane_rd_valid[shown])
                        note = "";
                    else
                        note = " without lane_rd_valid";
                    miss(step_case[a], wrong, $sformatf("%s offset %0d: %0d of %0d banks wrong, bank %0d reads %h%s, expected %h (%s)",
                                                        role_name[step_role[a]], offset, wrong, LANES, shown, got, note,
                                                        expected, expected_source(expected)));
                end
            end
            if (step_kind[a] != ilv_pkg::KIND_READ) begin
                return_planned[a + RETURN_LAG + step_latency[a]] = 1'b1;
                return_modify[a + RETURN_LAG + step_latency[a]]  = step_kind[a] == ilv_pkg::KIND_MODIFY;
                return_offset[a + RETURN_LAG + step_latency[a]]  = offset;
            end
        end else if (a >= 0 && lane_rd_valid != '0) begin
            miss(edge_case[edge_count], 1, $sformatf("lane_rd_valid %h at edge %0d without a step", lane_rd_valid, edge_count));
        end

        // Lane returns, sampled at the next edge
        if (return_planned[edge_count]) begin
            offset = return_offset[edge_count];
            for (int l = 0; l < LANES; l++) begin
                image[l][offset] = return_modify[edge_count] ? new_word(l, offset) : fill_word(l, offset);
                lane_wr_data[WORD*l +: WORD] <= image[l][offset];
            end
            lane_wr_valid <= '1;
        end else begin
            lane_wr_data  <= '0;
            lane_wr_valid <= '0;
        end

        // Reset and steps, sampled at the next edge
        reset_n <= !reset_planned[edge_count + 1];

        a = edge_count + 1 + ISSUE_LEAD;
        step_issue <= step_planned[a];
        pass_start <= step_planned[a] && step_first[a];
        if (step_planned[a] && step_first[a]) begin
            pass_kind    <= step_kind[a];
            pass_latency <= 5'(step_latency[a] - 1);
            pass_window  <= 13'(step_window[a]);
            pass_base    <= 10'(step_base[a]);
        end

        if (edge_count == last_edge)
            report();
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    task automatic report();
        string failed;
        int    total;

        failed = "";
        total  = 0;
        for (int k = 0; k < CASES; k++) begin
            $display("case %0d, %s: %0d misses", k, case_name[k], case_misses[k]);
            total = total + case_misses[k];
            if (case_misses[k] != 0)
                failed = {failed, $sformatf(" %0d", k)};
        end
        if (total == 0)
            $display("REPLAY 32 UNITS PASS: %0d cases", CASES);
        else
            $display("REPLAY 32 UNITS FAIL: case%s, %0d misses", failed, total);
        $finish;
    endtask

endmodule
