// ============================================================================
// ilv_quad_replay.sv : write-back replay of bank addresses and settings
// ============================================================================

module ilv_quad_replay (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        reset_n,
    input  logic [4:0]  latency,
    // The banks hold each address until A, so the step's first entry is
    // marked by first_enable alone.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        first_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        first_enable,

    // First use: addresses and enables at A, bank-side settings at A+1,
    // lane-side settings at A+5
    input  logic [79:0] address_in,
    input  logic [7:0]  enable_in,
    input  logic [11:0] bank_settings_in,
    input  logic [11:0] lane_settings_in,

    // Second use: lane-side settings at W+1, everything else at W+4
    output logic [79:0] address_out,
    output logic [7:0]  enable_out,
    output logic [11:0] bank_settings_out,
    output logic [11:0] lane_settings_out
);

    localparam int ADDRESS_TAIL = 8;
    localparam int ENABLE_TAIL  = 9;
    localparam int BANK_TAIL    = 8;
    localparam int OPEN_CYCLES  = 32;

    logic        reset_q;

    logic [31:0] setting_word;
    logic        setting_active;
    logic        stage_clk;
    logic [31:0] setting_stage;
    logic        stage_active;
    logic [9:0]  address_stage [2][8];
    logic        first_setting;
    logic        first_address_stage;
    logic [4:0]  line_latency;
    logic        latency_clk;

    logic [39:0] address_line [2];
    logic [31:0] setting_line;

    logic [5:0]  open_count;
    logic        tail_open;
    logic        head_clk;
    logic [7:0]  enable_head;
    logic [11:0] bank_head;
    logic [ENABLE_TAIL-1:0] enable_any;
    logic [ENABLE_TAIL-1:1] tail_clk;

    logic [9:0]  address_tail [ADDRESS_TAIL][8];
    logic [7:0]  enable_tail  [ENABLE_TAIL];
    logic [11:0] bank_tail    [BANK_TAIL];
    logic [11:0] lane_tail;

    always_ff @(posedge clk) begin
        reset_q <= reset_n;
    end

    // ------------------------------------------------------------------------
    // Line inputs, one cycle after the first use
    // ------------------------------------------------------------------------

    // A settings word is active when any bit is set. A zero word leaves the
    // line as zero whether it is written or not, so the line may skip it.
    assign setting_word   = {lane_settings_in, bank_settings_in, enable_in};
    assign setting_active = |setting_word;

    always_ff @(posedge clk) begin
        if (!reset_q)
            stage_active <= 1'b0;
        else
            stage_active <= setting_active;
    end

    // The stage loads a zero once after each active word, so that the line
    // writes zeros while it clears its rows.
    ilv_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (setting_active | stage_active | ~reset_q),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        if (!reset_q)
            setting_stage <= '0;
        else
            setting_stage <= setting_word;
    end

    // Addresses of each bank, taken only with the bank's enable. The second
    // stage puts them one cycle behind the settings word of their step.
    for (genvar b = 0; b < 8; b++) begin : g_address_stage
        logic       first_clk;
        logic       second_clk;
        logic [9:0] first_q;
        logic [9:0] second_q;

        ilv_clock_gate u_first_gate (
            .clk         (clk),
            .enable      (enable_in[b]),
            .test_enable (scan_en),
            .gated_clk   (first_clk)
        );

        ilv_clock_gate u_second_gate (
            .clk         (clk),
            .enable      (setting_stage[b]),
            .test_enable (scan_en),
            .gated_clk   (second_clk)
        );

        always_ff @(posedge first_clk) begin
            first_q <= address_in[10*b +: 10];
        end

        always_ff @(posedge second_clk) begin
            second_q <= first_q;
        end

        assign address_stage[0][b] = first_q;
        assign address_stage[1][b] = second_q;
    end

    // First entries of the pass at the line inputs
    always_ff @(posedge clk) begin
        if (!reset_q) begin
            first_setting       <= 1'b0;
            first_address_stage <= 1'b0;
        end else begin
            first_setting       <= first_enable;
            first_address_stage <= first_setting;
        end
    end

    // The lines take L from a copy loaded with the first enable, because
    // the pass copy of L is reloaded at the edge that samples the next
    // pass_start. At 32 units that edge can be A+2, before the address
    // lines take their first entry at A+3.
    ilv_clock_gate u_latency_gate (
        .clk         (clk),
        .enable      (first_enable | ~reset_q),
        .test_enable (scan_en),
        .gated_clk   (latency_clk)
    );

    always_ff @(posedge latency_clk) begin
        if (!reset_q)
            line_latency <= 5'd0;
        else
            line_latency <= latency;
    end

    // ------------------------------------------------------------------------
    // Delay lines of L cycles
    // ------------------------------------------------------------------------

    // An address entry is active when a bank of its line writes it back.
    // The banks take an address only with its enable, so the rows need no
    // clearing.
    for (genvar k = 0; k < 2; k++) begin : g_address_line
        ilv_delay_line #(
            .WIDTH      (40),
            .CLEAR_ROWS (1'b0)
        ) u_line (
            .clk         (clk),
            .scan_en     (scan_en),
            .reset_n     (reset_q),
            .pass_first  (first_address_stage),
            .latency     (line_latency),
            .next_active (|setting_stage[4*k +: 4]),
            .data_in     ({address_stage[1][4*k+3], address_stage[1][4*k+2], address_stage[1][4*k+1], address_stage[1][4*k]}),
            .data_out    (address_line[k])
        );
    end

    // The line opens at the first enable of the pass. The settings of a step
    // enter one and five cycles after its enables, so a settings word that
    // comes out without a step of the pass beside it meets zero enables.
    ilv_delay_line #(
        .WIDTH (32)
    ) u_setting_line (
        .clk         (clk),
        .scan_en     (scan_en),
        .reset_n     (reset_q),
        .pass_first  (first_setting),
        .latency     (line_latency),
        .next_active (setting_active),
        .data_in     (setting_stage),
        .data_out    (setting_line)
    );

    // ------------------------------------------------------------------------
    // Fixed tails
    // ------------------------------------------------------------------------

    // The settings line can give a nonzero word from 1 to 32 cycles after an
    // active word enters it. The first tail stage is clocked in that window
    // and once more to take the zero after it.
    always_ff @(posedge clk) begin
        if (!reset_q) begin
            open_count <= 6'd0;
            tail_open  <= 1'b0;
        end else begin
            open_count <= stage_active ? 6'(OPEN_CYCLES) : (open_count != 6'd0 ? open_count - 6'd1 : open_count);
            tail_open  <= stage_active | (open_count != 6'd0);
        end
    end

    // Enable flags of the tail stages
    always_ff @(posedge clk) begin
        if (!reset_q) begin
            enable_any <= '0;
        end else begin
            enable_any[0] <= |setting_line[7:0];
            for (int k = 1; k < ENABLE_TAIL; k++)
                enable_any[k] <= enable_any[k-1];
        end
    end

    // First stage
    ilv_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (tail_open | ~reset_q),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (!reset_q) begin
            enable_head <= '0;
            lane_tail   <= '0;
        end else begin
            enable_head <= setting_line[7:0];
            lane_tail   <= setting_line[31:20];
        end
    end

    // Bank settings are used only with an enable, so they have no reset
    always_ff @(posedge head_clk) begin
        bank_head <= setting_line[19:8];
    end

    assign enable_tail[0] = enable_head;
    assign bank_tail[0]   = bank_head;

    // Later stages load while their step or the one before has an enable
    for (genvar k = 1; k < ENABLE_TAIL; k++) begin : g_enable_tail
        logic [7:0] enable_q;

        ilv_clock_gate u_tail_gate (
            .clk         (clk),
            .enable      (enable_any[k-1] | enable_any[k] | ~reset_q),
            .test_enable (scan_en),
            .gated_clk   (tail_clk[k])
        );

        always_ff @(posedge tail_clk[k]) begin
            if (!reset_q)
                enable_q <= '0;
            else
                enable_q <= enable_tail[k-1];
        end

        assign enable_tail[k] = enable_q;

        if (k < BANK_TAIL) begin : g_bank
            logic [11:0] bank_q;

            always_ff @(posedge tail_clk[k]) begin
                bank_q <= bank_tail[k-1];
            end

            assign bank_tail[k] = bank_q;
        end
    end

    // Each bank's address moves only with the bank's own enable, and has
    // no reset
    for (genvar b = 0; b < 8; b++) begin : g_address_tail
        for (genvar k = 0; k < ADDRESS_TAIL; k++) begin : g_stage
            logic       address_clk;
            logic [9:0] address_q;

            ilv_clock_gate u_address_gate (
                .clk         (clk),
                .enable      (enable_tail[k][b]),
                .test_enable (scan_en),
                .gated_clk   (address_clk)
            );

            if (k == 0) begin : g_head
                always_ff @(posedge address_clk) begin
                    address_q <= address_line[b/4][10*(b%4) +: 10];
                end
            end else begin : g_next
                always_ff @(posedge address_clk) begin
                    address_q <= address_tail[k-1][b];
                end
            end

            assign address_tail[k][b] = address_q;
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_address_out
        assign address_out[10*b +: 10] = address_tail[ADDRESS_TAIL-1][b];
    end

    assign enable_out        = enable_tail[ENABLE_TAIL-1];
    assign bank_settings_out = bank_tail[BANK_TAIL-1];
    assign lane_settings_out = lane_tail;

endmodule
