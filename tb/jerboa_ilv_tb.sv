// ============================================================================
// jerboa_ilv_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module jerboa_ilv_tb;

    import ilv_model_pkg::*;

    // ========================================================================
    // Sizes and settings
    // ========================================================================

    localparam int  LANES         = 32;
    localparam int  BANK_WORDS    = 1024;
    localparam int  SHARE         = LANES / ilv_pkg::RECURSION_UNITS;
    localparam int  READ_LEAD     = 6;
    localparam int  WRITE_LAG     = 6;
    localparam int  FIRST_READ    = 23;
    localparam int  DONE_LAG      = 7;
    localparam int  FENCE_LAG     = 13;
    localparam int  INVALID_DONE  = 3;
    localparam int  REG_TIMEOUT   = 40;
    localparam int  SHOWN_ERRORS  = 40;
    localparam real REG_PERIOD_NS = 4.0;
    localparam real REG_PHASE_NS  = 1.37;
    localparam real WATCHDOG_NS   = 100000.0;

    string test_name;
    string tests;
    real   period_ns;
    int    seed;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic         clk;
    logic         rst_n;
    logic         reg_clk;
    logic         reg_rst_n;
    logic [511:0] lane_rd_data;
    logic [31:0]  lane_rd_valid;
    logic [511:0] lane_wr_data;
    logic [31:0]  lane_wr_valid;
    logic         cmd_valid;
    logic         cmd_ready;
    logic [63:0]  cmd_data;
    logic         cmd_done;
    logic         cmd_error;
    logic         reg_req;
    logic         reg_write;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic [31:0]  reg_rdata;
    logic         reg_ack;
    logic         reg_error;
    logic         softbit_in_valid;
    logic [511:0] softbit_in_data;
    logic         softbit_out_valid;
    logic [511:0] softbit_out_data;
    logic         scan_en;
    logic         scan_mode;
    logic [39:0]  scan_in;
    logic [39:0]  scan_out;

    jerboa_ilv dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .reg_clk           (reg_clk),
        .reg_rst_n         (reg_rst_n),
        .lane_rd_data      (lane_rd_data),
        .lane_rd_valid     (lane_rd_valid),
        .lane_wr_data      (lane_wr_data),
        .lane_wr_valid     (lane_wr_valid),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_data          (cmd_data),
        .cmd_done          (cmd_done),
        .cmd_error         (cmd_error),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .reg_ack           (reg_ack),
        .reg_error         (reg_error),
        .softbit_in_valid  (softbit_in_valid),
        .softbit_in_data   (softbit_in_data),
        .softbit_out_valid (softbit_out_valid),
        .softbit_out_data  (softbit_out_data),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ========================================================================
    // Clocks and edge counts
    // ========================================================================

    int edge_count;
    int release_count;
    int reg_release_count;
    int reg_main_release;
    bit main_fell;
    bit main_fell_clk;
    int reg_edge_index;
    int reg_fall_edge;
    bit main_pulse_seen;

    initial begin
        period_ns = 0.888;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The phase keeps reg_clk edges away from every clk edge at 888 ps.
    initial begin
        reg_clk = 1'b0;
        #(REG_PHASE_NS);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end

    // A pulse that falls and rises between two edges still resets the main
    // domain, and that edge counts as the first after the release.
    always @(posedge clk) begin
        edge_count++;
        if (!rst_n) begin
            release_count = 0;
        end else if (main_fell_clk) begin
            release_count   = 1;
            main_pulse_seen = 1'b1;
        end else if (release_count < 1000000) begin
            release_count++;
        end
        main_fell_clk = 1'b0;
        if (release_count == 1 && checks_on)
            $display("main reset released before edge %0d", edge_count);
    end

    // reg_fall_edge is the first reg_clk edge after rst_n falls
    always @(negedge rst_n) begin
        main_fell     = 1'b1;
        main_fell_clk = 1'b1;
        reg_fall_edge = reg_edge_index + 1;
    end

    // A main reset pulse between two reg_clk edges still counts at the next one.
    always @(posedge reg_clk) begin
        reg_edge_index++;
        if (!reg_rst_n)
            reg_release_count = 0;
        else if (reg_release_count < 1000000)
            reg_release_count++;
        if (!rst_n)
            reg_main_release = 0;
        else if (main_fell)
            reg_main_release = 1;
        else if (reg_main_release < 1000000)
            reg_main_release++;
        main_fell = 1'b0;
    end

    // ========================================================================
    // Reporting
    // ========================================================================

    int error_count;

    // A summary check passes shown = 1, so that its line is printed beyond
    // the limit.
    function automatic void fail(string message, bit shown = 1'b0);
        error_count++;
        if (error_count <= SHOWN_ERRORS || shown)
            $display("BENCH FAIL %s cycle %0d: %s", test_name, edge_count, message);
    endfunction

    task automatic finish_run();
        if (error_count == 0) begin
            $display("run %s ended at cycle %0d", test_name, edge_count);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        end
        $finish;
    endtask

    // ========================================================================
    // Scoreboard, shadow registers and counters
    // ========================================================================

    logic [15:0] bank_word [LANES][BANK_WORDS];
    bit          bank_known [LANES][BANK_WORDS];

    logic [31:0] shadow_register [9];
    bit          shadow_known [9];
    logic [31:0] shadow_table [256];
    bit          table_known [256];

    int expect_flag_count;
    int expect_pass_count;
    int expect_error_count;
    int expect_collision_count;

    function automatic int shadow_index(int address);
        if (address >= ILV_ADDR_REC_START && address <= ILV_ADDR_REC_PERIOD3)
            return address - ILV_ADDR_REC_START;
        if (address == ILV_ADDR_DIL_S)
            return 8;
        return -1;
    endfunction

    function automatic logic [31:0] register_mask(int address);
        if (address == ILV_ADDR_REC_LANE)
            return 32'h001F_1F1F;
        if (address == ILV_ADDR_DIL_S)
            return 32'h0000_0003;
        if (address >= ILV_ADDR_LDPC_TABLE && address < ILV_ADDR_LDPC_TABLE + 256)
            return 32'hFFFF_FFFF;
        return 32'h001F_1FFF;
    endfunction

    function automatic ilv_registers_t shadow_registers();
        ilv_registers_t r;
        r = ilv_natural_registers();
        for (int i = 0; i < 7; i++)
            ilv_register_write(r, ILV_ADDR_REC_START + i, shadow_register[i]);
        ilv_register_write(r, ILV_ADDR_DIL_S, shadow_register[8]);
        return r;
    endfunction

    function automatic void reset_shadow();
        for (int i = 0; i < 9; i++) begin
            shadow_register[i] = '0;
            shadow_known[i]    = 1'b1;
        end
        expect_flag_count      = 0;
        expect_pass_count      = 0;
        expect_error_count     = 0;
        expect_collision_count = 0;
    endfunction

    // ========================================================================
    // Passes
    // ========================================================================

    typedef struct {
        ilv_command_t command;
        int           drop_percent;
        bit           allow_unknown;
        bit           has_code;
        ilv_code_t    code;
    } request_t;

    class pass_record;
        int             number;
        request_t       request;
        ilv_command_t   command;
        ilv_registers_t registers;
        logic [31:0]    table_copy [256];
        bit             valid;
        int             kind;
        int             lanes;
        int             latency;
        int             steps;
        int             cycles;
        int             accept_edge;
        int             first_edge;
        int             done_edge;
        bit             failed;
        int             flagged_steps;
        int             dropped_reads;
        int             salt;
        int             bank [];
        int             offset [];
        bit             flagged [];
        bit             dropped [];
        bit             expect_known [];
        logic [15:0]    expect_word [];
        bit             write_valid [];
        logic [15:0]    write_word [];
    endclass

    request_t   issue_queue [$];
    pass_record live [$];
    pass_record history [$];
    int         pass_number;
    int         fence_edge;
    int         last_done_edge;

    function automatic bit lane_in_cycle(pass_record p, int cycle, int lane);
        if (lane >= p.lanes)
            return 1'b0;
        return (lane % SHARE) == (cycle % SHARE);
    endfunction

    function automatic int slot_index(int cycle, int lane);
        return (cycle / SHARE) * LANES + lane;
    endfunction

    // Code formula against the recursion, and every element once
    function automatic void check_code_slots(pass_record p);
        bit seen [LANES][BANK_WORDS];
        int bank;
        int offset;
        int mismatches;
        mismatches = 0;
        for (int b = 0; b < LANES; b++)
            for (int o = 0; o < BANK_WORDS; o++)
                seen[b][o] = 1'b0;
        for (int t = 0; t < p.steps; t++) begin
            for (int lane = 0; lane < p.lanes; lane++) begin
                ilv_slot_code(p.command, p.request.code, p.table_copy, lane, t, bank, offset);
                if (bank != p.bank[t * LANES + lane] || offset != p.offset[t * LANES + lane])
                    mismatches++;
                if (p.command.mode != ILV_MODE_LDPC) begin
                    if (seen[bank][offset])
                        fail($sformatf("pass %0d: code visits bank %0d offset %0d twice", p.number, bank, offset));
                    seen[bank][offset] = 1'b1;
                end
            end
        end
        if (mismatches != 0)
            fail($sformatf("pass %0d: register recursion and code formula differ in %0d slots", p.number, mismatches));
    endfunction

    function automatic void plan_pass(pass_record p, int accept_edge);
        int  tags [32];
        bit  valids [32];
        bit  settings [9][16];
        bit  flag;
        bit  active [32];
        int  step;
        bit  used [32];
        bit  duplicate;
        bit  step_used [32];
        bit  step_flag;
        int  bank;
        int  offset;

        p.accept_edge   = accept_edge;
        p.flagged_steps = 0;
        p.dropped_reads = 0;
        p.failed        = 1'b0;
        p.valid         = ilv_command_valid(p.command);
        p.kind          = p.command.kind;
        p.lanes         = 1 << p.command.lanes_log2;
        p.latency       = p.command.latency + 1;
        p.salt          = $urandom & 16'hFFFF;
        if (!p.valid) begin
            p.steps        = 0;
            p.cycles       = 0;
            p.failed       = 1'b1;
            p.done_edge    = (accept_edge + INVALID_DONE > last_done_edge + 1) ? accept_edge + INVALID_DONE
                                                                            : last_done_edge + 1;
            last_done_edge = p.done_edge;
            return;
        end

        p.steps        = ilv_pass_steps(p.command);
        p.cycles       = p.steps * SHARE;
        p.first_edge   = (accept_edge + FIRST_READ > fence_edge) ? accept_edge + FIRST_READ : fence_edge;
        p.done_edge    = p.first_edge + p.cycles - 1 + p.latency + DONE_LAG;
        fence_edge     = p.first_edge + p.cycles - 1 + p.latency + FENCE_LAG;
        last_done_edge = p.done_edge;

        p.bank         = new[p.steps * LANES];
        p.offset       = new[p.steps * LANES];
        p.dropped      = new[p.steps * LANES];
        p.expect_known = new[p.steps * LANES];
        p.expect_word  = new[p.steps * LANES];
        p.write_valid  = new[p.steps * LANES];
        p.write_word   = new[p.steps * LANES];
        p.flagged      = new[p.cycles];
        foreach (p.dropped[s]) begin
            p.dropped[s]      = 1'b0;
            p.expect_known[s] = 1'b0;
            p.write_valid[s]  = 1'b0;
        end

        for (int t = 0; t < p.steps; t++) begin
            for (int lane = 0; lane < p.lanes; lane++) begin
                ilv_slot(p.command, p.registers, p.table_copy, lane, t, bank, offset);
                p.bank[t * LANES + lane]   = bank;
                p.offset[t * LANES + lane] = offset;
            end
        end

        // A step is flagged in all of its slots when any slot meets a conflict
        // or when two of its lanes name one bank, in one slot or in two.
        for (int t = 0; t < p.steps; t++) begin
            step_flag = 1'b0;
            for (int b = 0; b < LANES; b++)
                step_used[b] = 1'b0;
            for (int lane = 0; lane < p.lanes; lane++) begin
                if (step_used[p.bank[t * LANES + lane]])
                    step_flag = 1'b1;
                step_used[p.bank[t * LANES + lane]] = 1'b1;
            end
            for (int cycle = t * SHARE; cycle < (t + 1) * SHARE; cycle++) begin
                ilv_cycle_lanes(p.command, ilv_pkg::RECURSION_UNITS, cycle, step, valids);
                duplicate = 1'b0;
                for (int b = 0; b < LANES; b++)
                    used[b] = 1'b0;
                for (int lane = 0; lane < LANES; lane++) begin
                    tags[lane] = valids[lane] ? p.bank[step * LANES + lane] : 0;
                    if (valids[lane]) begin
                        if (used[tags[lane]])
                            duplicate = 1'b1;
                        used[tags[lane]] = 1'b1;
                    end
                end
                ilv_route(tags, valids, settings, flag, active);
                if (duplicate && !flag)
                    fail($sformatf("pass %0d: model routes a step in which two lanes name one bank", p.number));
                step_flag |= flag;
            end
            for (int cycle = t * SHARE; cycle < (t + 1) * SHARE; cycle++)
                p.flagged[cycle] = step_flag;
            if (step_flag) begin
                p.flagged_steps++;
                p.failed = 1'b1;
            end
        end

        if (p.request.has_code)
            check_code_slots(p);

        // The table is not reset, so a pass may use only entries written here.
        if (p.command.mode == ILV_MODE_LDPC)
            for (int n = 0; n <= p.command.count; n++)
                if (!table_known[(p.command.first + n) % 256])
                    fail($sformatf("bench: pass %0d uses LDPC table entry %0d, never written", p.number,
                                   (p.command.first + n) % 256));
    endfunction

    // ========================================================================
    // Main domain: scoreboard, checks and lane emulation
    // ========================================================================

    // Lane drive schedule, indexed by cycle modulo 64
    bit          drive_set [64][LANES];
    int          drive_cycle [64][LANES];
    bit          drive_valid [64][LANES];
    logic [15:0] drive_word [64][LANES];

    bit          checks_on;
    bit          in_main_reset;
    bit          noisy_lanes;
    bit          show_passes;
    bit          softbit_random;
    int          softbit_percent;
    bit          softbit_sent_valid [4];
    logic [511:0] softbit_sent_data [4];
    int          softbit_checked_from;
    int          softbit_words;

    int          busy_cycle_last;
    int          burst_start [$];
    int          max_lanes_at_once;
    bit          measure_lanes;

    logic [15:0] write_map_word [LANES];
    int          write_map_offset [LANES];
    bit          write_map_set [LANES];

    function automatic logic [15:0] modify_word(logic [15:0] word, int lane, int step, int salt);
        logic [15:0] rotated;
        rotated = {word[14:0], word[15]};
        return rotated ^ 16'((lane << 11) | (step & 'h7FF)) ^ 16'(salt);
    endfunction

    // Writes around a main reset may or may not reach the macros.
    function automatic void forget_writes_near(int reset_edge);
        for (int i = 0; i < live.size(); i++) begin
            pass_record p;
            p = live[i];
            if (!p.valid || p.kind == ILV_KIND_READ)
                continue;
            for (int e = reset_edge - 1; e <= reset_edge + 1; e++) begin
                int cycle;
                cycle = e - WRITE_LAG - p.latency - p.first_edge;
                if (cycle < 0 || cycle >= p.cycles || p.flagged[cycle])
                    continue;
                for (int lane = 0; lane < LANES; lane++) begin
                    int s;
                    if (!lane_in_cycle(p, cycle, lane))
                        continue;
                    s = slot_index(cycle, lane);
                    if (p.write_valid[s] && !p.dropped[s])
                        bank_known[p.bank[s]][p.offset[s]] = 1'b0;
                end
            end
        end
    endfunction

    function automatic void main_reset_seen(int reset_edge);
        if (checks_on)
            $display("main reset seen at edge %0d", reset_edge);
        forget_writes_near(reset_edge);
        live.delete();
        fence_edge     = 0;
        last_done_edge = 0;
        reset_shadow();
    endfunction

    function automatic void macro_events(int n);
        for (int b = 0; b < LANES; b++)
            write_map_set[b] = 1'b0;

        // Writes that the macros sample at edge n
        foreach (live[i]) begin
            pass_record p;
            int         cycle;
            p = live[i];
            if (!p.valid || p.kind == ILV_KIND_READ)
                continue;
            cycle = n - WRITE_LAG - p.latency - p.first_edge;
            if (cycle < 0 || cycle >= p.cycles || p.flagged[cycle])
                continue;
            for (int lane = 0; lane < LANES; lane++) begin
                int s;
                int b;
                if (!lane_in_cycle(p, cycle, lane))
                    continue;
                s = slot_index(cycle, lane);
                if (p.dropped[s] || !p.write_valid[s])
                    continue;
                b = p.bank[s];
                if (write_map_set[b])
                    fail($sformatf("bench: two writes of bank %0d at one edge", b));
                write_map_set[b]    = 1'b1;
                write_map_offset[b] = p.offset[s];
                write_map_word[b]   = p.write_word[s];
            end
        end

        // Reads that the macros sample at edge n
        foreach (live[i]) begin
            pass_record p;
            int         cycle;
            p = live[i];
            if (!p.valid)
                continue;
            cycle = n + READ_LEAD - p.first_edge;
            if (cycle < 0 || cycle >= p.cycles || p.flagged[cycle])
                continue;
            for (int lane = 0; lane < LANES; lane++) begin
                int s;
                int b;
                int o;
                if (!lane_in_cycle(p, cycle, lane))
                    continue;
                s = slot_index(cycle, lane);
                b = p.bank[s];
                o = p.offset[s];
                if (write_map_set[b] && ilv_row_collision(o, write_map_offset[b])) begin
                    p.dropped[s] = 1'b1;
                    p.dropped_reads++;
                    p.failed = 1'b1;
                end else begin
                    p.expect_known[s] = bank_known[b][o];
                    p.expect_word[s]  = bank_word[b][o];
                end
            end
        end

        for (int b = 0; b < LANES; b++) begin
            if (write_map_set[b]) begin
                bank_word[b][write_map_offset[b]]  = write_map_word[b];
                bank_known[b][write_map_offset[b]] = 1'b1;
            end
        end
    endfunction

    function automatic void schedule_drive(int cycle, int lane, bit valid, logic [15:0] word);
        int index;
        index = cycle % 64;
        drive_set[index][lane]   = 1'b1;
        drive_cycle[index][lane] = cycle;
        drive_valid[index][lane] = valid;
        drive_word[index][lane]  = word;
    endfunction

    function automatic void lane_checks(int n, logic [31:0] seen_valid, logic [511:0] seen_data);
        pass_record  slot_pass [LANES];
        int          slot [LANES];
        bit          expect_valid [LANES];
        bit          expect_check [LANES];
        logic [15:0] expect_word [LANES];

        for (int lane = 0; lane < LANES; lane++) begin
            slot_pass[lane]    = null;
            expect_valid[lane] = 1'b0;
            expect_check[lane] = 1'b0;
        end

        foreach (live[i]) begin
            pass_record p;
            int         cycle;
            p = live[i];
            if (!p.valid)
                continue;
            cycle = n - p.first_edge;
            if (cycle < 0 || cycle >= p.cycles)
                continue;
            for (int lane = 0; lane < LANES; lane++) begin
                int s;
                if (!lane_in_cycle(p, cycle, lane))
                    continue;
                s = slot_index(cycle, lane);
                slot_pass[lane] = p;
                slot[lane]      = s;
                if (p.flagged[cycle] || p.dropped[s])
                    continue;
                expect_valid[lane] = 1'b1;
                if (p.kind != ILV_KIND_WRITE) begin
                    if (p.expect_known[s]) begin
                        expect_check[lane] = 1'b1;
                        expect_word[lane]  = p.expect_word[s];
                    end else if (!p.request.allow_unknown) begin
                        fail($sformatf("bench: pass %0d reads bank %0d offset %0d before any write", p.number,
                                       p.bank[s], p.offset[s]));
                    end
                end
            end
        end

        for (int lane = 0; lane < LANES; lane++) begin
            logic [15:0] word;
            word = seen_data[16 * lane +: 16];
            if (seen_valid[lane] !== expect_valid[lane]) begin
                fail($sformatf("lane %0d lane_rd_valid expected %0d got %b", lane, expect_valid[lane], seen_valid[lane]));
            end else if (expect_check[lane] && word !== expect_word[lane]) begin
                pass_record p;
                p = slot_pass[lane];
                fail($sformatf("lane %0d pass %0d step %0d bank %0d offset %0d lane_rd_data expected %04h got %04h",
                               lane, p.number, slot[lane] / LANES, p.bank[slot[lane]], p.offset[slot[lane]],
                               expect_word[lane], word));
            end
        end

        // Cores answer L cycles later, also in flagged and dropped slots
        for (int lane = 0; lane < LANES; lane++) begin
            pass_record  p;
            int          s;
            int          step;
            bit          valid;
            logic [15:0] word;
            p = slot_pass[lane];
            if (p == null)
                continue;
            s     = slot[lane];
            step  = s / LANES;
            valid = ($urandom % 100) >= p.request.drop_percent;
            word  = 16'($urandom);
            if (seen_valid[lane] === 1'b1 && p.kind == ILV_KIND_MODIFY)
                word = modify_word(seen_data[16 * lane +: 16], lane, step, p.salt);
            if (seen_valid[lane] !== 1'b1 || p.kind == ILV_KIND_READ)
                valid = 1'b1;
            p.write_valid[s] = valid;
            p.write_word[s]  = word;
            schedule_drive(n + p.latency, lane, valid, word);
        end
    endfunction

    function automatic void command_checks(int n);
        bit expect_done;
        bit expect_error;
        int waiting;
        expect_done  = 1'b0;
        expect_error = 1'b0;
        foreach (live[i]) begin
            if (live[i].done_edge == n) begin
                if (expect_done)
                    fail("bench: two commands complete at one edge");
                expect_done  = 1'b1;
                expect_error = live[i].failed;
                if (live[i].valid)
                    expect_pass_count++;
                if (live[i].failed)
                    expect_error_count++;
                expect_flag_count      += live[i].flagged_steps;
                expect_collision_count += live[i].dropped_reads;
            end
        end
        if (cmd_done !== expect_done)
            fail($sformatf("cmd_done expected %0d got %b", expect_done, cmd_done));
        else if (cmd_error !== (expect_done && expect_error))
            fail($sformatf("cmd_error expected %0d got %b", expect_done && expect_error, cmd_error));

        // cmd_ready low in reset and high when idle
        if (release_count <= 2) begin
            if (cmd_ready !== 1'b0)
                fail($sformatf("cmd_ready %b during main reset", cmd_ready));
        end else begin
            waiting = 0;
            foreach (live[i])
                if (live[i].done_edge > n)
                    waiting++;
            if (waiting == 0 && rst_n && cmd_ready !== 1'b1)
                fail($sformatf("cmd_ready %b with no command outstanding", cmd_ready));
        end
    endfunction

    // One command may wait behind the pass that runs, so at an acceptance no
    // two earlier commands may still be far from their first step.
    function automatic void accept_command(int a);
        pass_record p;
        int         waiting;
        waiting = 0;
        foreach (live[i]) begin
            if (live[i].valid && live[i].first_edge > a + FIRST_READ - 2)
                waiting++;
            if (!live[i].valid && live[i].done_edge > a + 1)
                waiting++;
        end
        if (waiting >= 2)
            fail($sformatf("command accepted at edge %0d with %0d commands already queued", a, waiting));

        p = new();
        p.number    = pass_number++;
        p.request   = issue_queue.pop_front();
        p.command   = p.request.command;
        p.registers = shadow_registers();
        for (int i = 0; i < 9; i++)
            if (!shadow_known[i])
                fail($sformatf("bench: pass %0d copies register %03h, whose value is not known", p.number,
                               (i == 8) ? ILV_ADDR_DIL_S : ILV_ADDR_REC_START + i));
        for (int i = 0; i < 256; i++)
            p.table_copy[i] = shadow_table[i];
        plan_pass(p, a);
        if (show_passes)
            $display("pass %0d accepted at edge %0d, first step %0d, done %0d", p.number, a, p.first_edge, p.done_edge);
        live.push_back(p);
        history.push_back(p);
    endfunction

    function automatic void drive_inputs(int n);
        int index;
        index = n % 64;
        for (int lane = 0; lane < LANES; lane++) begin
            if (drive_set[index][lane] && drive_cycle[index][lane] == n) begin
                lane_wr_valid[lane]           = drive_valid[index][lane];
                lane_wr_data[16 * lane +: 16] = drive_word[index][lane];
                drive_set[index][lane]        = 1'b0;
            end else if (noisy_lanes) begin
                lane_wr_valid[lane]           = 1'($urandom);
                lane_wr_data[16 * lane +: 16] = 16'($urandom);
            end else begin
                lane_wr_valid[lane] = 1'b0;
            end
        end

        if (issue_queue.size() != 0) begin
            cmd_valid = 1'b1;
            cmd_data  = ilv_command_word(issue_queue[0].command);
        end else begin
            cmd_valid = 1'b0;
            cmd_data  = {$urandom, $urandom};
        end

        if (softbit_random) begin
            softbit_in_valid = ($urandom % 100) < softbit_percent;
            for (int i = 0; i < 16; i++)
                softbit_in_data[32 * i +: 32] = $urandom;
        end
    endfunction

    function automatic void softbit_checks(int n);
        int sent;
        sent = (n + 3) % 4;
        if (n >= softbit_checked_from) begin
            if (softbit_out_valid !== softbit_sent_valid[sent])
                fail($sformatf("softbit_out_valid expected %b got %b", softbit_sent_valid[sent], softbit_out_valid));
            if (softbit_out_data !== softbit_sent_data[sent])
                fail("softbit_out_data differs from the input two cycles before");
            softbit_words++;
        end
        softbit_sent_valid[n % 4] = softbit_in_valid;
        softbit_sent_data[n % 4]  = softbit_in_data;
    endfunction

    function automatic void measure(int n, logic [31:0] seen_valid);
        int count;
        count = $countones(seen_valid);
        if (count != 0) begin
            if (n - busy_cycle_last > 8)
                burst_start.push_back(n);
            busy_cycle_last = n;
            if (measure_lanes && count > max_lanes_at_once)
                max_lanes_at_once = count;
        end
    endfunction

    always @(negedge clk) begin
        int          n;
        logic [31:0] seen_valid;
        logic [511:0] seen_data;
        n          = edge_count;
        seen_valid = lane_rd_valid;
        seen_data  = lane_rd_data;

        if ((release_count == 0 || main_pulse_seen) && !in_main_reset)
            main_reset_seen(n);
        in_main_reset   = (release_count == 0);
        main_pulse_seen = 1'b0;

        if (checks_on && $isunknown({cmd_ready, cmd_done, cmd_error, lane_rd_valid}))
            fail($sformatf("control output unknown: cmd_ready %b cmd_done %b cmd_error %b lane_rd_valid %b", cmd_ready,
                           cmd_done, cmd_error, lane_rd_valid));

        if (checks_on) begin
            macro_events(n);
            lane_checks(n, seen_valid, seen_data);
            command_checks(n);
            measure(n, seen_valid);
            while (live.size() != 0 && live[0].done_edge < n - 2)
                void'(live.pop_front());
        end
        softbit_checks(n);
        drive_inputs(n);

        // Accepted at the next edge
        if (cmd_valid && cmd_ready === 1'b1 && release_count >= 3 && checks_on)
            accept_command(n + 1);
    end

    // ========================================================================
    // Register port master
    // ========================================================================

    typedef struct {
        int          id;
        bit          write;
        int          address;
        logic [31:0] data;
        bit          expect_error;
        bit          check;
        logic [31:0] expect_value;
    } reg_request_t;

    typedef enum int {REG_IDLE, REG_WAIT, REG_HOLD} reg_state_t;

    reg_request_t reg_queue [$];
    reg_request_t reg_current;
    reg_state_t   reg_state;
    int           reg_request_id;
    int           reg_complete_id;
    bit           reg_result_acked;
    bit           reg_result_error;
    logic [31:0]  reg_result_data;
    bit           reg_met_reset;
    bit           reg_unsure;
    int           reg_result_edge;
    int           reg_fall_replies;
    int           reg_fall_errors;
    int           reg_wait_cycles;
    bit           reg_ack_last;
    bit           reg_checks_on;
    bit           reg_low_seen;
    bit           reg_slow_master;
    int           reg_hold_cycles;

    function automatic bit is_table(int address);
        return address >= ILV_ADDR_LDPC_TABLE && address < ILV_ADDR_LDPC_TABLE + 256;
    endfunction

    // Flag of a main reset as the register side sees it
    function automatic bit main_flag_set();
        return !rst_n || reg_main_release <= 1;
    endfunction

    function automatic void reg_finish(bit acked);
        int          index;
        logic [31:0] mask;
        reg_request_t r;
        r                = reg_current;
        reg_result_acked = acked;
        reg_result_error = (reg_error === 1'b1);
        reg_result_data  = reg_rdata;
        reg_result_edge  = reg_edge_index;
        reg_req          = 1'b0;
        reg_state        = REG_IDLE;
        reg_complete_id  = r.id;

        // A slow master may keep reg_req high for a few cycles after reg_ack.
        if (acked && reg_slow_master && reg_rst_n) begin
            reg_hold_cycles = $urandom % 4;
            if (reg_hold_cycles != 0) begin
                reg_req   = 1'b1;
                reg_state = REG_HOLD;
            end
        end
        index            = shadow_index(r.address);

        // A write that may or may not have been performed
        if (reg_unsure && !reg_met_reset && acked && reg_error === 1'b1) begin
            if (r.write && is_table(r.address))
                table_known[r.address - ILV_ADDR_LDPC_TABLE] = 1'b0;
            return;
        end
        if (!acked || reg_met_reset) begin
            if (r.write && index >= 0 && !reg_met_reset)
                shadow_known[index] = 1'b0;
            if (r.write && is_table(r.address))
                table_known[r.address - ILV_ADDR_LDPC_TABLE] = 1'b0;
        end
        if (!acked)
            return;

        // Interface specification, section 6.4: an access that meets a main
        // reset ends with reg_error, except that a reply already crossing back
        // when the flag is set is taken whole, at the first reg_clk edge after
        // rst_n falls (reg_ack is seen here one negative edge after it).
        if (reg_met_reset) begin
            if (reg_error === 1'b1) begin
                reg_fall_errors++;
            end else if (reg_edge_index != reg_fall_edge) begin
                fail($sformatf("register access to %03h met a main reset but ended without reg_error", r.address));
            end else begin
                reg_fall_replies++;
                if (!r.write && r.check) begin
                    expect_ack_rdata(r.expect_value);
                    if (reg_rdata !== r.expect_value)
                        fail($sformatf("register read of %03h ended with its reply at a main reset: expected %08h got %08h",
                                       r.address, r.expect_value, reg_rdata));
                end
            end
            return;
        end
        if (reg_error !== r.expect_error) begin
            fail($sformatf("register %s of %03h: reg_error expected %0d got %b", r.write ? "write" : "read",
                           r.address, r.expect_error, reg_error));
            return;
        end
        if (r.expect_error) begin
            if (!r.write && r.check)
                expect_ack_rdata(r.expect_value);
            return;
        end
        mask = register_mask(r.address);
        if (r.write) begin
            if (index >= 0) begin
                shadow_register[index] = r.data & mask;
                shadow_known[index]    = 1'b1;
            end
            if (is_table(r.address)) begin
                shadow_table[r.address - ILV_ADDR_LDPC_TABLE] = r.data;
                table_known[r.address - ILV_ADDR_LDPC_TABLE]  = 1'b1;
            end
        end else if (r.check) begin
            expect_ack_rdata(r.expect_value);
            if (reg_rdata !== r.expect_value)
                fail($sformatf("register read of %03h expected %08h got %08h", r.address, r.expect_value, reg_rdata));
        end
    endfunction

    // ========================================================================
    // Read data across the reg_ack cycle
    // ========================================================================

    bit          ack_rdata_expect;
    logic [31:0] ack_rdata_value;

    function automatic void expect_ack_rdata(logic [31:0] value);
        ack_rdata_expect = 1'b1;
        ack_rdata_value  = value;
    endfunction

    // A master on reg_clk takes reg_rdata at the edge that ends the reg_ack
    // cycle, so the word is checked at both ends of that cycle as well as in
    // its middle.
    always @(posedge reg_clk) begin
        bit          ack_open;
        logic [31:0] ack_start;
        #(0.05);
        ack_open  = reg_checks_on && reg_ack === 1'b1;
        ack_start = reg_rdata;
        if (ack_open && $isunknown(reg_rdata))
            fail($sformatf("reg_rdata unknown in the reg_ack cycle: %08h", reg_rdata));
        #(REG_PERIOD_NS - 0.1);
        if (ack_open && reg_rst_n === 1'b1) begin
            if (reg_rdata !== ack_start)
                fail($sformatf("reg_rdata changed within the reg_ack cycle from %08h to %08h", ack_start, reg_rdata));
            if (ack_rdata_expect && ack_start !== ack_rdata_value)
                fail($sformatf("reg_rdata at the edge that raises reg_ack expected %08h got %08h", ack_rdata_value,
                               ack_start));
            if (ack_rdata_expect && reg_rdata !== ack_rdata_value)
                fail($sformatf("reg_rdata at the edge that ends the reg_ack cycle expected %08h got %08h",
                               ack_rdata_value, reg_rdata));
        end
        if (ack_rdata_expect && !ack_open)
            fail("bench: read checked outside a reg_ack cycle");
        ack_rdata_expect = 1'b0;
    end

    always @(negedge reg_clk) begin
        if (reg_checks_on) begin
            if (reg_error === 1'b1 && reg_ack !== 1'b1)
                fail("reg_error without reg_ack");
            if (reg_ack === 1'b1 && reg_ack_last)
                fail("reg_ack high for two cycles");
            if (reg_ack === 1'b1 && reg_state != REG_WAIT)
                fail("reg_ack with no access in flight");
            if (reg_release_count <= 2 && (reg_ack !== 1'b0 || reg_error !== 1'b0))
                fail("reg_ack or reg_error during register port reset");
            if ($isunknown(reg_ack) || $isunknown(reg_error))
                fail("reg_ack or reg_error unknown");
        end
        reg_ack_last = (reg_ack === 1'b1);

        if (reg_state == REG_HOLD) begin
            reg_hold_cycles--;
            if (reg_hold_cycles == 0 || !reg_rst_n) begin
                reg_req   = 1'b0;
                reg_state = REG_IDLE;
            end
        end else if (reg_state == REG_WAIT) begin
            reg_wait_cycles++;
            if (!reg_rst_n) begin
                reg_finish(1'b0);
            end else begin
                // A reg_ack raised at the edge before a fall ends the access
                // before the reset.
                if (main_flag_set() && !(reg_ack === 1'b1 && reg_fall_edge == reg_edge_index + 1))
                    reg_met_reset = 1'b1;

                // A request first sampled at the edge that clears the flag may end either way.
                if (reg_wait_cycles == 1 && reg_main_release == 2)
                    reg_unsure = 1'b1;
                if (reg_ack === 1'b1) begin
                    reg_finish(1'b1);
                end else if (reg_wait_cycles >= REG_TIMEOUT) begin
                    fail($sformatf("no reg_ack for the access to %03h", reg_current.address));
                    reg_finish(1'b0);
                end
            end
        end

        // The port must see reg_req low for a cycle between accesses.
        if (reg_state == REG_IDLE && reg_queue.size() != 0 && reg_low_seen) begin
            reg_current     = reg_queue.pop_front();
            reg_write       = reg_current.write;
            reg_addr        = 12'(reg_current.address);
            reg_wdata       = reg_current.data;
            reg_req         = 1'b1;
            reg_state       = REG_WAIT;
            reg_wait_cycles = 0;
            reg_met_reset   = 1'b0;
            reg_unsure      = 1'b0;
        end
        reg_low_seen = !reg_req;
    end

    task automatic reg_access(bit write, int address, logic [31:0] data, bit expect_error, bit check,
                              logic [31:0] expect_value);
        reg_request_t r;
        reg_request_id++;
        r.id           = reg_request_id;
        r.write        = write;
        r.address      = address;
        r.data         = data;
        r.expect_error = expect_error;
        r.check        = check;
        r.expect_value = expect_value;
        reg_queue.push_back(r);
        wait (reg_complete_id >= r.id);
    endtask

    task automatic reg_write_ok(int address, logic [31:0] data);
        reg_access(1'b1, address, data, 1'b0, 1'b0, '0);
    endtask

    task automatic reg_read_expect(int address, logic [31:0] value);
        reg_access(1'b0, address, '0, 1'b0, 1'b1, value);
    endtask

    // Counters and STATUS, read only while idle
    task automatic read_counters();
        reg_read_expect(ILV_ADDR_STATUS, '0);
        reg_read_expect(ILV_ADDR_FLAG_COUNT, 32'(expect_flag_count));
        reg_read_expect(ILV_ADDR_PASS_COUNT, 32'(expect_pass_count));
        reg_read_expect(ILV_ADDR_ERROR_COUNT, 32'(expect_error_count));
        reg_read_expect(ILV_ADDR_COLLISION_COUNT, 32'(expect_collision_count));
    endtask

    task automatic set_registers(ilv_registers_t r);
        for (int address = ILV_ADDR_REC_START; address <= ILV_ADDR_REC_PERIOD3; address++)
            reg_write_ok(address, ilv_register_value(r, address));
        reg_write_ok(ILV_ADDR_DIL_S, ilv_register_value(r, ILV_ADDR_DIL_S));
    endtask

    // ========================================================================
    // Stimulus helpers
    // ========================================================================

    function automatic ilv_command_t make_command(int mode, int order, int kind, int latency, int lanes_log2,
                                                  int window, int base, int first = 0, int count = 0);
        ilv_command_t c;
        c.mode       = mode;
        c.order      = order;
        c.kind       = kind;
        c.latency    = latency - 1;
        c.lanes_log2 = lanes_log2;
        c.window     = window;
        c.base       = base;
        c.first      = first;
        c.count      = count;
        return c;
    endfunction

    function automatic request_t make_request(ilv_command_t c);
        request_t r;
        r.command       = c;
        r.drop_percent  = 0;
        r.allow_unknown = 1'b0;
        r.has_code      = 1'b0;
        r.code          = ilv_empty_code();
        return r;
    endfunction

    task automatic issue(ilv_command_t c, int drop_percent = 0, bit allow_unknown = 0);
        request_t r;
        r               = make_request(c);
        r.drop_percent  = drop_percent;
        r.allow_unknown = allow_unknown;
        issue_queue.push_back(r);
    endtask

    task automatic issue_code(ilv_command_t c, ilv_code_t code, int drop_percent = 0);
        request_t r;
        r              = make_request(c);
        r.drop_percent = drop_percent;
        r.has_code     = 1'b1;
        r.code         = code;
        issue_queue.push_back(r);
    endtask

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_accepted();
        int limit;
        limit = 20000;
        while (issue_queue.size() != 0 && limit > 0) begin
            @(negedge clk);
            limit--;
        end
        if (issue_queue.size() != 0)
            fail("commands not accepted in time");
    endtask

    task automatic wait_idle();
        int limit;
        limit = 200000;
        wait_accepted();
        while ((live.size() != 0 || edge_count <= fence_edge || edge_count <= last_done_edge + 2) && limit > 0) begin
            @(negedge clk);
            limit--;
        end
        if (live.size() != 0)
            fail("passes did not complete in time");
    endtask

    // Write pass over banks 0 to P-1 at offsets base to base+W-1
    task automatic fill(int lanes_log2, int window, int base, int latency = 32);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_WRITE, latency, lanes_log2, window, base));
    endtask

    task automatic check_area(int lanes_log2, int window, int base, int latency = 32, bit allow_unknown = 0);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_READ, latency, lanes_log2, window, base), 0,
              allow_unknown);
    endtask

    function automatic pass_record last_pass();
        return history[history.size() - 1];
    endfunction

    // Read slots that a pass delivers to its lanes, and its completion, as
    // the ports show them
    task automatic watch_pass(pass_record p, output int reads, output bit done, output bit error);
        logic [31:0] lane_mask;
        reads     = 0;
        done      = 1'b0;
        error     = 1'b0;
        lane_mask = (p.lanes == 32) ? '1 : (32'd1 << p.lanes) - 1;
        while (edge_count < p.done_edge) begin
            @(negedge clk);
            if (edge_count >= p.first_edge && edge_count < p.first_edge + p.cycles)
                reads += $countones(lane_rd_valid & lane_mask);
            if (edge_count == p.done_edge) begin
                done  = (cmd_done === 1'b1);
                error = (cmd_error === 1'b1);
            end
        end
    endtask

    // Read slots of a pass in its flagged and in its other steps, and its
    // completion, as the ports show them
    task automatic watch_steps(pass_record p, output int flagged_reads, output int clear_reads, output bit done,
                               output bit error);
        logic [31:0] lane_mask;
        int          cycle;
        flagged_reads = 0;
        clear_reads   = 0;
        done          = 1'b0;
        error         = 1'b0;
        lane_mask     = (p.lanes == 32) ? '1 : (32'd1 << p.lanes) - 1;
        while (edge_count < p.done_edge) begin
            @(negedge clk);
            cycle = edge_count - p.first_edge;
            if (cycle >= 0 && cycle < p.cycles) begin
                if (p.flagged[cycle])
                    flagged_reads += $countones(lane_rd_valid & lane_mask);
                else
                    clear_reads += $countones(lane_rd_valid & lane_mask);
            end
            if (edge_count == p.done_edge) begin
                done  = (cmd_done === 1'b1);
                error = (cmd_error === 1'b1);
            end
        end
    endtask

    // Edges with cmd_error high
    int error_edges;

    always @(negedge clk)
        if (checks_on && cmd_error === 1'b1)
            error_edges++;

    // Words of a natural read pass that differ from a copy of the banks
    // taken earlier, and slots that deliver none
    logic [15:0] kept_word [LANES][BANK_WORDS];

    task automatic read_back(pass_record p, output int differ);
        differ = 0;
        while (edge_count < p.first_edge + p.cycles) begin
            @(negedge clk);
            if (edge_count >= p.first_edge && edge_count < p.first_edge + p.cycles) begin
                int cycle;
                cycle = edge_count - p.first_edge;
                for (int lane = 0; lane < LANES; lane++) begin
                    int s;
                    if (!lane_in_cycle(p, cycle, lane))
                        continue;
                    s = slot_index(cycle, lane);
                    if (lane_rd_valid[lane] !== 1'b1 ||
                        lane_rd_data[16 * lane +: 16] !== kept_word[p.bank[s]][p.offset[s]])
                        differ++;
                end
            end
        end
    endtask

    task automatic reg_read_value(input int address, output logic [31:0] value);
        reg_access(1'b0, address, '0, 1'b0, 1'b0, '0);
        if (!reg_result_acked || reg_result_error)
            fail($sformatf("register read of %03h did not end with reg_ack alone", address));
        value = reg_result_data;
    endtask

    function automatic ilv_code_t lte_code(int k);
        ilv_code_t code;
        code = ilv_lte_code(k);
        if (code.f1 == 0)
            fail($sformatf("bench: no QPP parameters for K = %0d", k));
        return code;
    endfunction

    function automatic ilv_code_t ctc_code(int n);
        ilv_code_t code;
        code = ilv_ctc_code(n);
        if (code.p0 == 0)
            fail($sformatf("bench: no CTC parameters for N = %0d", n));
        return code;
    endfunction

    task automatic use_qpp(int k);
        ilv_code_t code;
        code = lte_code(k);
        wait_accepted();
        set_registers(ilv_qpp_registers(k, code.f1, code.f2, ilv_code_lanes_log2(ILV_MODE_QPP, k)));
    endtask

    task automatic qpp_pass(int k, int order, int kind, int latency, int base = 0, int drop_percent = 0);
        int lanes_log2;
        lanes_log2 = ilv_code_lanes_log2(ILV_MODE_QPP, k);
        issue_code(make_command(ILV_MODE_QPP, order, kind, latency, lanes_log2, k >> lanes_log2, base),
                   lte_code(k), drop_percent);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic main_reset_pulse(real low_ns);
        @(posedge clk);
        #(period_ns * 0.31);
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
    endtask

    // The pulse starts after the bench has sampled its cycle, so that no
    // command is taken at an edge that the reset claims.
    task automatic late_main_reset_pulse(real low_ns);
        @(posedge clk);
        #(period_ns * 0.6);
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
    endtask

    task automatic start_run();
        rst_n            = 1'b1;
        reg_rst_n        = 1'b0;
        cmd_valid        = 1'b0;
        cmd_data         = '0;
        reg_req          = 1'b0;
        reg_write        = 1'b0;
        reg_addr         = '0;
        reg_wdata        = '0;
        lane_wr_valid    = '0;
        lane_wr_data     = '0;
        softbit_in_valid = 1'b0;
        softbit_in_data  = '0;
        scan_en          = 1'b0;
        scan_mode        = 1'b0;
        scan_in          = '0;
        #(0.05);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        checks_on = 1'b1;
        repeat (3) @(posedge reg_clk);
        reg_checks_on = 1'b1;
        #(REG_PERIOD_NS * 0.29);
        reg_rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #(period_ns * 0.43);
        rst_n = 1'b1;
        repeat (3) @(posedge reg_clk);
        wait_cycles(2);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic run_workload();
        ilv_code_t code;
        int        interval;
        int        first_modify;
        int        passes;
        int        longest;
        code   = lte_code(6144);
        passes = 8;
        set_registers(ilv_qpp_registers(6144, code.f1, code.f2, 5));
        fill(5, 192, 0);
        wait_idle();

        first_modify = burst_start.size();
        measure_lanes = 1'b1;
        for (int i = 0; i < passes; i++)
            qpp_pass(6144, i % 2, ILV_KIND_MODIFY, 32);
        check_area(5, 192, 0);
        wait_idle();

        longest = 0;
        for (int i = first_modify + 1; i < first_modify + passes; i++) begin
            interval = burst_start[i] - burst_start[i - 1];
            if (interval != 192 * SHARE + 32 + 12)
                fail($sformatf("half-iterations %0d and %0d start %0d cycles apart, expected %0d", i - first_modify - 1,
                               i - first_modify, interval, 192 * SHARE + 32 + 12));
            if (interval > longest)
                longest = interval;
        end
        $display("FIGURE halfiter_cycles %0d", longest);
        $display("FIGURE recursion_units %0d", max_lanes_at_once);
        if (max_lanes_at_once != ilv_pkg::RECURSION_UNITS)
            fail($sformatf("%0d lanes at once in a natural 32-lane pass", max_lanes_at_once));
        read_counters();
    endtask

    task automatic run_modes();
        ilv_code_t   code;
        int          sizes [5] = '{1920, 960, 240, 48, 2400};
        int          shifts [4] = '{17, 100, 205, 0};
        int          lanes_log2;
        int          window;
        noisy_lanes = 1'b1;

        // 802.16 CTC
        fill(5, 300, 0);
        wait_idle();
        foreach (sizes[i]) begin
            code       = ctc_code(sizes[i]);
            lanes_log2 = ilv_code_lanes_log2(ILV_MODE_ARP, sizes[i]);
            window     = sizes[i] >> lanes_log2;
            wait_accepted();
            set_registers(ilv_arp_registers(sizes[i], code.p0, code.p1, code.p2, code.p3, lanes_log2));
            issue_code(make_command(ILV_MODE_ARP, ILV_ORDER_INTERLEAVED, window > 256 ? ILV_KIND_READ : ILV_KIND_MODIFY,
                                    12 + i, lanes_log2, window, 0), code);
            check_area(lanes_log2, window, 0, 3);
        end
        wait_idle();

        // NR LDPC, Z = 208 on 16 lanes
        for (int n = 0; n < 4; n++)
            reg_write_ok(ILV_ADDR_LDPC_TABLE + 20 + n, ilv_ldpc_entry(shifts[n], 13 * n, 13));
        fill(4, 52, 100);
        wait_idle();
        issue(make_command(ILV_MODE_LDPC, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 20, 4, 13, 100, 20, 3));
        issue(make_command(ILV_MODE_LDPC, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 5, 4, 13, 100, 22, 1));
        issue(make_command(ILV_MODE_LDPC, ILV_ORDER_INTERLEAVED, ILV_KIND_READ, 9, 4, 13, 100, 21, 2));
        check_area(4, 52, 100);
        wait_idle();

        // Polar bit reversal, N = 1024 and 256
        fill(5, 32, 400);
        fill(4, 16, 440);
        issue_code(make_command(ILV_MODE_POLAR, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32, 5, 32, 400),
                   ilv_empty_code());
        issue_code(make_command(ILV_MODE_POLAR, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 7, 4, 16, 440),
                   ilv_empty_code());
        check_area(5, 32, 400);
        check_area(4, 16, 440);
        wait_idle();

        // Channel deinterleave, ping-pong halves
        run_deinterleave(2, 192, 5);
        run_deinterleave(3, 288, 5);
        run_deinterleave(1, 96, 3);
        run_deinterleave(3, 16, 5);
        run_deinterleave(2, 32, 4);

        // Blocks of one and two rows, where a group of s values passes two
        // rows at once. Neither map is a permutation there, so the blocks
        // are only read.
        run_short_deinterleave(2, 16);
        run_short_deinterleave(3, 32);

        // Deinterleave block over 512 values on 16 lanes
        wait_accepted();
        set_registers(ilv_deinterleave_registers(3));
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_NATURAL, ILV_KIND_WRITE, 32, 4, 576, 0));
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_NATURAL, ILV_KIND_WRITE, 32, 4, 576, 512));
        code       = ilv_empty_code();
        code.dil_s = 3;
        issue_code(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_INTERLEAVED, ILV_KIND_READ, 32, 4, 576, 0), code);
        issue_code(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32, 4, 576, 512), code);
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_NATURAL, ILV_KIND_READ, 32, 4, 576, 512));
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_NATURAL, ILV_KIND_READ, 32, 4, 576, 0));
        wait_idle();
        read_counters();
    endtask

    task automatic run_short_deinterleave(int s, int n);
        wait_accepted();
        set_registers(ilv_deinterleave_registers(s));
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_NATURAL, ILV_KIND_WRITE, 32, 5, n, 0));
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_INTERLEAVED, ILV_KIND_READ, 6, 5, n, 0));
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_INTERLEAVED, ILV_KIND_READ, 1, 5, n, 0));
        wait_idle();
    endtask

    task automatic run_deinterleave(int s, int n, int lanes_log2);
        ilv_code_t code;
        code       = ilv_empty_code();
        code.dil_s = s;
        wait_accepted();
        set_registers(ilv_deinterleave_registers(s));
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_NATURAL, ILV_KIND_WRITE, 32, lanes_log2, n, 0));
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_NATURAL, ILV_KIND_WRITE, 32, lanes_log2, n, 512));
        issue_code(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_INTERLEAVED, ILV_KIND_READ, 17, lanes_log2, n, 0), code);
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_NATURAL, ILV_KIND_WRITE, 4, lanes_log2, n, 0));
        issue_code(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_INTERLEAVED, ILV_KIND_READ, 32, lanes_log2, n, 512),
                   code);
        issue_code(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 9, lanes_log2, n, 0),
                   code);
        issue(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_NATURAL, ILV_KIND_READ, 1, lanes_log2, n, 0));
        wait_idle();
    endtask

    task automatic run_latency();
        noisy_lanes = 1'b1;
        use_qpp(1024);
        fill(5, 32, 0);
        qpp_pass(1024, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 1);
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 1);
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 2);
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32);

        // L falling between dependent passes
        qpp_pass(1024, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 32);
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 8);
        qpp_pass(1024, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 17);

        // L rising, with old entries still in the replay lines
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 2);
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32);
        qpp_pass(1024, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 1);
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 31);
        check_area(5, 32, 0, 5);
        wait_idle();

        // Short passes, where the fence dominates
        use_qpp(40);
        fill(3, 5, 200, 32);
        qpp_pass(40, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32, 200);
        qpp_pass(40, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 1, 200);
        qpp_pass(40, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32, 200);
        check_area(3, 5, 200, 2);
        wait_idle();
        read_counters();
    endtask

    task automatic run_collide();
        ilv_registers_t r;
        pass_record     p;
        logic [31:0]    flags_before;
        logic [31:0]    flags_after;
        int             reads;
        bit             done;
        bit             error;
        int             differ;
        noisy_lanes = 1'b1;

        // Two lanes on one bank in every odd step
        r             = ilv_natural_registers();
        r.step_offset = 1;
        r.lane_a      = 1;
        r.lane_c      = 1;
        set_registers(r);
        fill(2, 16, 0);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 6, 2, 16, 0));
        wait_accepted();
        p = last_pass();
        $display("colliding pass: %0d of 16 steps flagged", p.flagged_steps);
        if (p.flagged_steps < 8)
            fail($sformatf("bench: crafted pass has %0d flagged steps, at least 8 intended", p.flagged_steps));
        check_area(2, 16, 0);
        wait_idle();
        read_counters();

        // 32 lanes, half of them on a shared bank in every odd step
        r             = ilv_natural_registers();
        r.step_offset = 1;
        r.lane_a      = 1;
        r.lane_c      = 1;
        wait_accepted();
        set_registers(r);
        fill(5, 24, 600);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 10, 5, 24, 600));
        wait_accepted();
        p = last_pass();
        $display("32-lane colliding pass: %0d of 24 steps flagged", p.flagged_steps);
        if (p.flagged_steps < 12)
            fail($sformatf("bench: 32-lane colliding pass has %0d flagged steps", p.flagged_steps));
        check_area(5, 24, 600);
        wait_idle();
        read_counters();

        // Reads meeting write-backs on one row, 256 offsets apart. At L = 20 a
        // read meets the write-back of the slot 32 slots before it, which is
        // 32 / SHARE steps back, so the step offset scales with SHARE.
        r             = ilv_natural_registers();
        r.step_offset = 256 / ((20 + READ_LEAD + WRITE_LAG) / SHARE);
        r.lane_a      = 1;
        wait_accepted();
        set_registers(r);
        fill(2, 512, 0);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 20, 2, 512, 0), 25);
        check_area(2, 512, 0);
        wait_idle();
        p = history[history.size() - 2];
        $display("row-collision pass: %0d reads dropped", p.dropped_reads);
        if (p.dropped_reads == 0)
            fail("bench: row-collision pass drops no read");

        // CTC N = 2,400 read-modify-write spans 300 offsets of each bank
        begin
            ilv_code_t code;
            code = ctc_code(2400);
            wait_accepted();
            set_registers(ilv_arp_registers(2400, code.p0, code.p1, code.p2, code.p3, 3));
            fill(3, 300, 0);
            issue_code(make_command(ILV_MODE_ARP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32, 3, 300, 0), code);
            check_area(3, 300, 0);
            wait_idle();
            p = history[history.size() - 2];
            $display("CTC N = 2400 pass: %0d reads dropped", p.dropped_reads);
        end

        // Cores that return no word for some slots
        fill(5, 64, 700);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 32, 5, 64, 700), 30);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_WRITE, 3, 5, 64, 700), 50);
        check_area(5, 64, 700);
        wait_idle();
        read_counters();

        // Counters clear on a write
        reg_write_ok(ILV_ADDR_FLAG_COUNT, 32'h1234);
        reg_write_ok(ILV_ADDR_COLLISION_COUNT, 32'h0);
        expect_flag_count      = 0;
        expect_collision_count = 0;
        read_counters();

        // Lanes 0 and 1 name one bank at every step, each in its own slot
        fill(1, 16, 900);
        wait_idle();
        r              = ilv_natural_registers();
        r.start_bank   = 1;
        r.start_offset = 5;
        r.step_offset  = 3;
        set_registers(r);
        kept_word = bank_word;
        reg_read_value(ILV_ADDR_FLAG_COUNT, flags_before);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 4, 1, 16, 900));
        wait_accepted();
        p = last_pass();
        if (p.flagged_steps != 16)
            fail($sformatf("bench: pass with one bank in both slots plans %0d flagged steps, 16 intended",
                           p.flagged_steps));
        watch_pass(p, reads, done, error);
        if (reads != 0)
            fail($sformatf("one bank in both slots of every step: lane_rd_valid in %0d slots, none expected",
                           reads), 1'b1);
        if (!done || !error)
            fail($sformatf("one bank in both slots of every step: cmd_done %b cmd_error %b, both expected", done,
                           error), 1'b1);
        check_area(1, 16, 900);
        wait_accepted();
        read_back(last_pass(), differ);
        if (differ != 0)
            fail($sformatf("one bank in both slots of every step: %0d of 32 words changed", differ), 1'b1);
        wait_idle();
        reg_read_value(ILV_ADDR_FLAG_COUNT, flags_after);
        if (16'(flags_after - flags_before) != 16)
            fail($sformatf("one bank in both slots of every step: FLAG_COUNT rose by %0d, 16 expected",
                           16'(flags_after - flags_before)), 1'b1);
        read_counters();

        // All four lanes on one bank, so that both slots of every step conflict
        fill(2, 6, 920);
        wait_idle();
        set_registers(ilv_natural_registers());
        reg_write_ok(ILV_ADDR_FLAG_COUNT, 32'h0);
        expect_flag_count = 0;
        kept_word         = bank_word;
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_WRITE, 9, 2, 6, 920));
        wait_accepted();
        p = last_pass();
        if (p.flagged_steps != 6)
            fail($sformatf("bench: four lanes on one bank plan %0d flagged steps, 6 intended", p.flagged_steps));
        watch_pass(p, reads, done, error);
        if (reads != 0)
            fail($sformatf("four lanes on one bank: lane_rd_valid in %0d slots, none expected", reads), 1'b1);
        if (!done || !error)
            fail($sformatf("four lanes on one bank: cmd_done %b cmd_error %b, both expected", done, error), 1'b1);
        check_area(2, 6, 920);
        wait_accepted();
        read_back(last_pass(), differ);
        if (differ != 0)
            fail($sformatf("four lanes on one bank: %0d of 24 words changed", differ), 1'b1);
        wait_idle();
        reg_read_value(ILV_ADDR_FLAG_COUNT, flags_after);
        if (flags_after != 6)
            fail($sformatf("four lanes on one bank: FLAG_COUNT %0d after six flagged steps", flags_after), 1'b1);
        read_counters();

        flag_after_gaps();
    endtask

    // Lanes of the step name distinct banks within each slot, and one bank
    // in both slots
    function automatic bit shared_across_slots(pass_record p, int step);
        bit used [2][LANES];
        bit across;
        int bank;
        int slot;
        for (int b = 0; b < LANES; b++) begin
            used[0][b] = 1'b0;
            used[1][b] = 1'b0;
        end
        across = 1'b0;
        for (int lane = 0; lane < p.lanes; lane++) begin
            bank = p.bank[step * LANES + lane];
            slot = lane % 2;
            if (used[slot][bank])
                return 1'b0;
            if (used[1 - slot][bank])
                across = 1'b1;
            used[slot][bank] = 1'b1;
        end
        return across;
    endfunction

    // A conflict in a pass's first slot must flag its first step alone,
    // whatever the idle gap ahead of the pass, so such passes are issued 0 to
    // 7 cycles after the end of a natural pass, at both parities of the two
    // first steps.
    task automatic flag_after_gaps();
        ilv_registers_t r;
        pass_record     clear_pass;
        pass_record     p;
        logic [31:0]    flags_before;
        logic [31:0]    flags_after;
        int             errors_before;
        int             flagged_reads;
        int             clear_reads;
        bit             done;
        bit             error;
        int             parity_seen [2];
        int             across_steps;
        int             flagged_slots;
        string          name;

        parity_seen[0] = 0;
        parity_seen[1] = 0;
        for (int set = 0; set < 2; set++) begin

            // Even steps put lanes 0 and 2 on one bank, so the first slot
            // conflicts. Odd steps are clear (set 0) or share a bank only
            // across their two slots (set 1).
            r             = ilv_natural_registers();
            r.step_offset = 1;
            r.lane_b      = set;
            r.lane_c      = 1;
            wait_idle();
            set_registers(r);
            name = (set == 0) ? "clear odd steps" : "odd steps shared across slots";

            for (int gap = 0; gap < 8; gap++) begin
                wait_idle();
                reg_read_value(ILV_ADDR_FLAG_COUNT, flags_before);
                errors_before = error_edges;

                // Unflagged pass
                issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, (set == 0) ? ILV_KIND_WRITE : ILV_KIND_READ, 5, 2,
                                   8, 940));
                wait_accepted();
                clear_pass = last_pass();
                if (clear_pass.flagged_steps != 0)
                    fail($sformatf("bench: natural pass before gap %0d plans %0d flagged steps", gap,
                                   clear_pass.flagged_steps));
                watch_steps(clear_pass, flagged_reads, clear_reads, done, error);
                if (clear_reads != 32 || !done || error)
                    fail($sformatf("natural pass before gap %0d: %0d of 32 reads, cmd_done %b cmd_error %b", gap,
                                   clear_reads, done, error), 1'b1);

                // Flagged pass after the gap
                wait_cycles(gap);
                issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 4 + gap, 2, 8, 940));
                wait_accepted();
                p = last_pass();
                parity_seen[(p.first_edge - clear_pass.first_edge) % 2]++;
                across_steps  = 0;
                flagged_slots = 0;
                for (int t = 0; t < p.steps; t++) begin
                    if (p.flagged[t * SHARE])
                        flagged_slots += p.lanes;
                    if (shared_across_slots(p, t))
                        across_steps++;
                end
                if (p.bank[0] != p.bank[2] || !p.flagged[0] || p.flagged_steps != ((set == 0) ? 4 : 8) ||
                    across_steps != ((set == 0) ? 0 : 4))
                    fail($sformatf("bench: %s pass after gap %0d plans %0d flagged steps, %0d shared across slots",
                                   name, gap, p.flagged_steps, across_steps));
                watch_steps(p, flagged_reads, clear_reads, done, error);
                if (flagged_reads != 0)
                    fail($sformatf("%s, gap %0d: lane_rd_valid in %0d slots of flagged steps, none expected", name,
                                   gap, flagged_reads), 1'b1);
                if (clear_reads != p.lanes * p.steps - flagged_slots)
                    fail($sformatf("%s, gap %0d: lane_rd_valid in %0d slots of clear steps, %0d expected", name, gap,
                                   clear_reads, p.lanes * p.steps - flagged_slots), 1'b1);
                if (!done || !error)
                    fail($sformatf("%s, gap %0d: cmd_done %b cmd_error %b, both expected", name, gap, done, error),
                         1'b1);

                wait_idle();
                if (error_edges - errors_before != 1)
                    fail($sformatf("%s, gap %0d: cmd_error high at %0d edges, one expected", name, gap,
                                   error_edges - errors_before), 1'b1);
                reg_read_value(ILV_ADDR_FLAG_COUNT, flags_after);
                if (16'(flags_after - flags_before) != p.flagged_steps)
                    fail($sformatf("%s, gap %0d: FLAG_COUNT rose by %0d, %0d flagged steps", name, gap,
                                   16'(flags_after - flags_before), p.flagged_steps), 1'b1);
            end
        end
        $display("flagged passes after gaps: %0d start an odd and %0d an even number of cycles after the natural pass",
                 parity_seen[1], parity_seen[0]);
        if (parity_seen[0] == 0 || parity_seen[1] == 0)
            fail("bench: flagged passes after gaps meet one parity of the step phase only");
        read_counters();
    endtask

    task automatic run_main_reset();
        pass_record p;
        int         rise_edge;
        noisy_lanes = 1'b1;
        fill(5, 512, 0);
        wait_idle();
        reg_write_ok(ILV_ADDR_REC_STEP, 32'h0001_0003);

        // Running pass and queued command are dropped
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 32, 5, 512, 0));
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 32, 5, 256, 0));
        wait_accepted();
        wait_cycles(200);

        // Access in flight when rst_n falls ends with reg_error
        fork
            reg_access(1'b1, ILV_ADDR_REC_START, 32'h0003_0005, 1'b1, 1'b0, '0);
            begin
                wait (reg_req === 1'b1);
                @(posedge reg_clk);
                #(1.1);
                rst_n = 1'b0;
            end
        join
        wait (reg_queue.size() == 0 && reg_state == REG_IDLE);
        repeat (2) @(posedge reg_clk);

        // Command and register access from the first cycle after the release
        @(posedge reg_clk);
        #(0.3);
        rst_n     = 1'b1;
        rise_edge = edge_count;
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 32, 5, 64, 256));
        reg_access(1'b0, ILV_ADDR_ID, '0, 1'b1, 1'b0, '0);
        if (!reg_result_error)
            fail("register access first sampled at the first reg_clk edge after rst_n rises did not fail");
        wait_accepted();
        p = last_pass();
        if (p.accept_edge != rise_edge + 4)
            fail($sformatf("command after the main reset accepted at edge %0d, expected %0d", p.accept_edge,
                           rise_edge + 4));
        reg_read_expect(ILV_ADDR_ID, ILV_ID_VALUE);
        reg_read_expect(ILV_ADDR_REC_START, '0);
        reg_read_expect(ILV_ADDR_REC_STEP, '0);
        wait_idle();
        read_counters();

        // Access from the first cycle after the register side clears its flag
        fill(5, 128, 640);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 32, 5, 128, 640));
        wait_accepted();
        wait_cycles(60);
        @(posedge clk);
        #(period_ns * 0.31);
        rst_n = 1'b0;
        #(3.1);
        @(posedge reg_clk);
        #(0.3);
        rst_n = 1'b1;
        @(posedge reg_clk);
        @(posedge reg_clk);
        reg_write_ok(ILV_ADDR_REC_STEP2, 32'h0002_0007);
        reg_read_expect(ILV_ADDR_REC_STEP2, 32'h0002_0007);

        // Write-backs right after the reset, with no stale replay entry
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 32, 5, 96, 320));
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 2, 5, 96, 320));
        check_area(5, 1024, 0, 32, 1'b1);
        wait_idle();
        read_counters();
        read_in_flight_at_main_reset();
    endtask

    // A read in flight at a main reset (interface specification, section
    // 6.4), with the fabric idle. Edge 0 is the first reg_clk edge that
    // samples the request. rst_n falls 0.5 ns after edge j - 1 or 0.5 ns
    // before edge j, for j from 1 to one past the edge that raised reg_ack in
    // an undisturbed read. A read that meets the reset must end with reg_ack
    // and reg_error, or at the first edge after the fall with its whole reply
    // (both checked in reg_finish); one that ends before the fall is checked
    // as a plain read. Both outcomes of a read that meets the reset must
    // occur.
    task automatic read_in_flight_at_main_reset();
        int          first;
        int          start;
        int          span;
        int          id;
        logic [31:0] value;
        reg_fall_replies = 0;
        reg_fall_errors  = 0;

        // Edges from the first sample of an undisturbed read to its reg_ack
        value = 32'h0004_0009;
        reg_write_ok(ILV_ADDR_REC_START, value);
        id = reg_request_id + 1;
        fork
            reg_read_expect(ILV_ADDR_REC_START, value);
            begin
                wait (reg_state == REG_WAIT && reg_current.id == id);
                @(posedge reg_clk);
                #(0.1);
                first = reg_edge_index;
            end
        join
        span = reg_result_edge - first;
        $display("main_reset: undisturbed read acknowledged %0d reg_clk edges after its first sample", span);
        if (span < 1 || span > 8) begin
            fail($sformatf("bench: read acknowledged %0d edges after its first sample", span));
            return;
        end

        for (int j = 1; j <= span + 1; j++) begin
            for (int late = 0; late < 2; late++) begin
                value = (32'h0001_0000 * (j + 1) | 32'(13 * (2 * j + late) + 1)) &
                        register_mask(ILV_ADDR_REC_START);
                reg_write_ok(ILV_ADDR_REC_START, value);
                id = reg_request_id + 1;
                fork
                    reg_access(1'b0, ILV_ADDR_REC_START, '0, 1'b0, 1'b1, value);
                    begin
                        wait (reg_state == REG_WAIT && reg_current.id == id);
                        @(posedge reg_clk);
                        repeat (j - 1) @(posedge reg_clk);
                        #(late ? REG_PERIOD_NS - 0.5 : 0.5);
                        rst_n = 1'b0;
                        #(0.1);
                        start = reg_fall_edge - j;
                    end
                join
                if (!reg_result_acked)
                    fail($sformatf("main_reset: read with rst_n falling before edge %0d got no reg_ack", j));
                $display("main_reset: rst_n falls %s edge %0d: reg_ack at edge %0d, reg_error %0d, reg_rdata %08h",
                         late ? "0.5 ns before" : "0.5 ns after the edge before", j, reg_result_edge - start,
                         reg_result_error, reg_result_data);
                repeat (2) @(posedge reg_clk);
                #(0.3);
                rst_n = 1'b1;
                repeat (3) @(posedge reg_clk);
            end
        end
        if (reg_fall_replies == 0)
            fail("main_reset: no read in flight at a main reset ended with its reply");
        if (reg_fall_errors == 0)
            fail("main_reset: no read in flight at a main reset ended with reg_error");
        reg_read_expect(ILV_ADDR_REC_START, '0);
    endtask

    task automatic run_reg_reset();
        ilv_registers_t r;
        noisy_lanes = 1'b1;
        use_qpp(6144);
        r = shadow_registers();
        fill(5, 192, 0);
        qpp_pass(6144, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32);
        qpp_pass(6144, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 32);
        wait_accepted();
        qpp_pass(6144, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 12);
        wait_accepted();
        wait_cycles(40);

        // Access in flight when reg_rst_n falls gets no reg_ack
        fork
            reg_access(1'b1, ILV_ADDR_REC_LANE, 32'h0001_0203, 1'b0, 1'b0, '0);
            begin
                wait (reg_req === 1'b1);
                @(posedge reg_clk);
                #(2.8);
                reg_rst_n = 1'b0;
            end
        join
        if (reg_result_acked)
            fail("access in flight at a register port reset was acknowledged");
        repeat (3) @(posedge reg_clk);
        #(0.8);
        reg_rst_n = 1'b1;

        // Request held from the first cycle after the reset ends
        @(posedge reg_clk);
        @(posedge reg_clk);
        reg_read_expect(ILV_ADDR_ID, ILV_ID_VALUE);
        reg_write_ok(ILV_ADDR_REC_LANE, ilv_register_value(r, ILV_ADDR_REC_LANE));
        reg_read_expect(ILV_ADDR_REC_START, shadow_register[0]);
        reg_read_expect(ILV_ADDR_REC_STEP, shadow_register[1]);
        qpp_pass(6144, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32);
        check_area(5, 192, 0);
        wait_idle();
        read_counters();

        // Register port reset while idle, then a pass
        @(posedge reg_clk);
        #(0.8);
        reg_rst_n = 1'b0;
        repeat (2) @(posedge reg_clk);
        #(0.8);
        reg_rst_n = 1'b1;
        qpp_pass(6144, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 20);
        check_area(5, 192, 0);
        wait_idle();
        read_counters();
    endtask

    // Counters and every register away from their reset values
    task automatic load_nonzero_state(int table_first);
        ilv_registers_t r;
        ilv_code_t      code;
        wait_idle();

        r             = ilv_natural_registers();
        r.step_offset = 1;
        r.lane_a      = 1;
        r.lane_c      = 1;
        set_registers(r);
        fill(2, 16, 0);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 6, 2, 16, 0));
        wait_accepted();
        r             = ilv_natural_registers();
        r.step_offset = 256;
        r.lane_a      = 1;
        set_registers(r);
        fill(2, 512, 0);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 5, 2, 512, 0), 20);
        issue(make_command(5, 0, ILV_KIND_READ, 4, 5, 32, 0));
        wait_idle();
        read_counters();
        if (expect_flag_count == 0 || expect_pass_count == 0 || expect_error_count == 0 || expect_collision_count == 0)
            fail($sformatf("bench: counters not all away from zero (%0d %0d %0d %0d)", expect_flag_count,
                           expect_pass_count, expect_error_count, expect_collision_count));

        code = lte_code(6144);
        set_registers(ilv_qpp_registers(6144, code.f1, code.f2, 5));
        reg_write_ok(ILV_ADDR_REC_START, 32'h0009_0021);
        reg_write_ok(ILV_ADDR_REC_PERIOD1, 32'h0003_0155);
        reg_write_ok(ILV_ADDR_REC_PERIOD2, 32'h0011_1ABC);
        reg_write_ok(ILV_ADDR_REC_PERIOD3, 32'h001E_0009);
        reg_write_ok(ILV_ADDR_DIL_S, 32'h3);
        for (int n = 0; n < 6; n++)
            reg_write_ok(ILV_ADDR_LDPC_TABLE + table_first + n, $urandom & 32'h00FF_FFFF);
        for (int i = 0; i < 9; i++)
            if (i != 7 && shadow_register[i] == '0)
                fail($sformatf("bench: register %0d left at its reset value", i));
    endtask

    // Reads every register against the shadow, and table entries that are known
    task automatic read_registers(int table_first);
        for (int i = 0; i < 7; i++)
            reg_read_expect(ILV_ADDR_REC_START + i, shadow_register[i]);
        reg_read_expect(ILV_ADDR_DIL_S, shadow_register[8]);
        reg_read_expect(ILV_ADDR_ID, ILV_ID_VALUE);
        for (int n = 0; n < 6; n++)
            if (table_known[table_first + n])
                reg_read_expect(ILV_ADDR_LDPC_TABLE + table_first + n, shadow_table[table_first + n]);
    endtask

    task automatic run_main_reset_traffic();
        pass_record p;
        int         rise_edge;
        int         first_pass;
        noisy_lanes = 1'b1;
        load_nonzero_state(200);

        // Two passes running and queued, lanes busy, a table write in flight
        fill(5, 192, 0);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32, 5, 192, 0));
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 17, 5, 192, 0));
        wait_accepted();
        first_pass = history.size() - 2;
        wait_cycles(90);
        fork
            reg_access(1'b1, ILV_ADDR_LDPC_TABLE + 205, 32'h00AB_CDEF, 1'b1, 1'b0, '0);
            begin
                wait (reg_req === 1'b1);
                @(posedge reg_clk);
                #(1.7);
                rst_n = 1'b0;
            end
        join

        // In reset: a command held on the port, and a register read
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 9, 5, 192, 0), 0, 1'b1);
        reg_access(1'b0, ILV_ADDR_REC_STEP, '0, 1'b1, 1'b0, '0);
        if (!reg_result_acked || !reg_result_error)
            fail("register read during a main reset did not end with reg_ack and reg_error");
        wait_cycles(3);
        if (cmd_ready !== 1'b0 || cmd_done !== 1'b0 || cmd_error !== 1'b0 || lane_rd_valid !== '0)
            fail($sformatf("in main reset: cmd_ready %b cmd_done %b cmd_error %b lane_rd_valid %08h", cmd_ready,
                           cmd_done, cmd_error, lane_rd_valid));
        for (int i = first_pass; i < history.size(); i++)
            if (history[i].done_edge < edge_count)
                fail($sformatf("bench: pass %0d ended before the main reset", history[i].number));

        // Release just after a reg_clk edge. A request first sampled at the
        // second reg_clk edge after the release still fails.
        @(posedge reg_clk);
        #(0.3);
        rst_n     = 1'b1;
        rise_edge = edge_count;
        @(posedge reg_clk);
        reg_access(1'b0, ILV_ADDR_ID, '0, 1'b1, 1'b0, '0);
        if (!reg_result_acked || !reg_result_error)
            fail("register access first sampled at the second reg_clk edge after rst_n rises did not fail");
        wait_accepted();
        p = last_pass();
        if (p.accept_edge != rise_edge + 4)
            fail($sformatf("command held through a main reset accepted at edge %0d, expected %0d", p.accept_edge,
                           rise_edge + 4));

        // Every register but the table cleared, the table kept
        read_registers(200);
        reg_write_ok(ILV_ADDR_LDPC_TABLE + 205, 32'h0012_3456);
        reg_read_expect(ILV_ADDR_LDPC_TABLE + 205, 32'h0012_3456);
        check_area(5, 192, 0, 7, 1'b1);
        wait_idle();
        read_counters();

        // Second reset in mid-pass: command and register read from the first
        // cycle each allows, against registers written just before
        reg_write_ok(ILV_ADDR_REC_LANE, 32'h0007_0305);
        reg_write_ok(ILV_ADDR_DIL_S, 32'h2);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 25, 5, 192, 0), 0, 1'b1);
        wait_accepted();
        wait_cycles(60);
        late_main_reset_pulse(2.5);
        rise_edge = edge_count;
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 3, 5, 192, 0), 0, 1'b1);
        do begin
            @(posedge reg_clk);
            #(0.1);
        end while (reg_main_release != 2);
        reg_read_expect(ILV_ADDR_REC_LANE, '0);
        reg_read_expect(ILV_ADDR_DIL_S, '0);
        wait_accepted();
        p = last_pass();
        if (p.accept_edge != rise_edge + 4)
            fail($sformatf("command after a main reset accepted at edge %0d, expected %0d", p.accept_edge,
                           rise_edge + 4));
        check_area(5, 192, 0, 32, 1'b1);
        wait_idle();
        read_counters();
        read_registers(200);
    endtask

    task automatic run_reg_reset_traffic();
        logic [31:0] old_value;
        logic [31:0] new_value;
        noisy_lanes = 1'b1;
        load_nonzero_state(210);

        // Passes running and queued, and a write in flight
        fill(5, 192, 0);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32, 5, 192, 0));
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 9, 5, 192, 0));
        wait_accepted();
        wait_cycles(70);
        old_value = shadow_table[215];
        new_value = 32'h0005_0777;
        fork
            reg_access(1'b1, ILV_ADDR_LDPC_TABLE + 215, new_value, 1'b0, 1'b0, '0);
            begin
                wait (reg_req === 1'b1);
                @(posedge reg_clk);
                #(1.9);
                reg_rst_n = 1'b0;
            end
        join
        if (reg_result_acked)
            fail("access in flight at a register port reset was acknowledged");

        // In reset: commands keep being taken and completed
        issue(make_command(6, 0, ILV_KIND_READ, 4, 5, 32, 0));
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 5, 5, 192, 0));
        wait_accepted();
        repeat (3) @(posedge reg_clk);
        if (!history[history.size() - 2].failed || history[history.size() - 2].done_edge > edge_count)
            fail("bench: invalid command did not complete during the register port reset");
        if (reg_ack !== 1'b0 || reg_error !== 1'b0)
            fail($sformatf("in register port reset: reg_ack %b reg_error %b", reg_ack, reg_error));
        #(0.8);
        reg_rst_n = 1'b1;

        // Request from the first cycle after the reset ends
        @(posedge reg_clk);
        @(posedge reg_clk);
        reg_access(1'b0, ILV_ADDR_LDPC_TABLE + 215, '0, 1'b0, 1'b0, '0);
        if (!reg_result_acked || reg_result_error)
            fail("register read from the first cycle after reg_rst_n ends was not taken");
        else if (reg_result_data !== old_value && reg_result_data !== new_value)
            fail($sformatf("table entry after a write met reg_rst_n: %08h, neither %08h nor %08h", reg_result_data,
                           old_value, new_value));
        shadow_table[215] = reg_result_data;
        table_known[215]  = 1'b1;

        // Registers, table and counters kept
        read_registers(210);
        check_area(5, 192, 0);
        wait_idle();
        read_counters();
    endtask

    task automatic run_registers();
        logic [31:0] value;
        ilv_code_t   code;
        int          reserved [12] = '{'h006, 'h007, 'h00F, 'h017, 'h019, 'h01F, 'h020, 'h0FF, 'h200, 'h3FF, 'h800, 'hFFF};
        noisy_lanes     = 1'b1;
        reg_slow_master = 1'b1;

        // Reset values
        reg_read_expect(ILV_ADDR_ID, ILV_ID_VALUE);
        reg_read_expect(ILV_ADDR_STATUS, '0);
        read_counters();
        for (int address = ILV_ADDR_REC_START; address <= ILV_ADDR_REC_PERIOD3; address++)
            reg_read_expect(address, '0);
        reg_read_expect(ILV_ADDR_DIL_S, '0);

        // Every parameter register, unused bits read as 0
        for (int round = 0; round < 2; round++) begin
            for (int address = ILV_ADDR_REC_START; address <= ILV_ADDR_DIL_S; address++) begin
                if (address == 'h017)
                    continue;
                value = (round == 0) ? 32'hFFFF_FFFF : $urandom;
                reg_write_ok(address, value);
                reg_read_expect(address, value & register_mask(address));
            end
        end

        // Read-only and reserved addresses
        reg_access(1'b1, ILV_ADDR_ID, 32'h0, 1'b1, 1'b0, '0);
        reg_access(1'b1, ILV_ADDR_STATUS, 32'h7, 1'b1, 1'b0, '0);
        reg_read_expect(ILV_ADDR_ID, ILV_ID_VALUE);
        reg_read_expect(ILV_ADDR_STATUS, '0);
        foreach (reserved[i]) begin
            reg_access(1'b0, reserved[i], '0, 1'b1, 1'b1, '0);
            if (reg_result_data !== '0)
                fail($sformatf("read of reserved address %03h returned %08h", reserved[i], reg_result_data));
            reg_access(1'b1, reserved[i], $urandom, 1'b1, 1'b0, '0);
        end

        // LDPC table, every entry
        for (int n = 0; n < 256; n++)
            reg_write_ok(ILV_ADDR_LDPC_TABLE + n, $urandom & 32'h00FF_FFFF);
        for (int n = 0; n < 256; n++)
            reg_read_expect(ILV_ADDR_LDPC_TABLE + n, shadow_table[n]);

        // Table open to the port while passes of other modes start
        use_qpp(40);
        fill(3, 5, 960);
        for (int i = 0; i < 100; i++)
            qpp_pass(40, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 1 + i % 3, 960);
        for (int n = 0; n < 40; n++) begin
            reg_write_ok(ILV_ADDR_LDPC_TABLE + 128 + n, $urandom & 32'h00FF_FFFF);
            reg_read_expect(ILV_ADDR_LDPC_TABLE + 128 + n / 2, shadow_table[128 + n / 2]);
        end
        check_area(3, 5, 960);
        wait_idle();
        for (int n = 0; n < 40; n++)
            reg_read_expect(ILV_ADDR_LDPC_TABLE + 128 + n, shadow_table[128 + n]);

        // Table locked while an LDPC pass is queued or running
        for (int n = 0; n < 40; n++)
            reg_write_ok(ILV_ADDR_LDPC_TABLE + 64 + n, ilv_ldpc_entry(($urandom % 384), 12 * (n % 4), 12));
        fill(5, 48, 500);
        wait_idle();
        issue(make_command(ILV_MODE_LDPC, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 24, 5, 12, 500, 64, 39));
        wait_accepted();
        wait_cycles(60);
        reg_read_expect(ILV_ADDR_STATUS, 32'h5);
        reg_access(1'b1, ILV_ADDR_LDPC_TABLE + 70, 32'h0000_1111, 1'b1, 1'b0, '0);
        reg_access(1'b0, ILV_ADDR_LDPC_TABLE + 71, '0, 1'b1, 1'b0, '0);
        reg_access(1'b1, ILV_ADDR_LDPC_TABLE + 3, 32'h0000_2222, 1'b1, 1'b0, '0);
        check_area(5, 48, 500);
        wait_idle();
        reg_read_expect(ILV_ADDR_LDPC_TABLE + 70, shadow_table[70]);
        reg_read_expect(ILV_ADDR_LDPC_TABLE + 3, shadow_table[3]);
        reg_read_expect(ILV_ADDR_STATUS, '0);

        // Parameters written after a command is queued
        use_qpp(1024);
        fill(5, 512, 0);
        fill(5, 32, 600);
        wait_idle();
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 32, 5, 512, 0));
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 16, 600);
        wait_accepted();
        wait_cycles(60);
        reg_read_expect(ILV_ADDR_STATUS, 32'h3);
        use_qpp(4096);
        qpp_pass(4096, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 16, 0);
        use_qpp(512);
        qpp_pass(512, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 16, 600);
        check_area(5, 512, 0);
        check_area(5, 32, 600);
        wait_idle();

        // Invalid commands complete in order with cmd_error
        issue(make_command(5, 0, ILV_KIND_READ, 4, 5, 32, 0));
        fill(5, 16, 900);
        issue(make_command(ILV_MODE_QPP, 0, 3, 4, 5, 32, 0));
        issue(make_command(ILV_MODE_QPP, 0, ILV_KIND_READ, 4, 6, 32, 0));
        issue(make_command(ILV_MODE_QPP, 0, ILV_KIND_READ, 4, 5, 0, 0));
        issue(make_command(ILV_MODE_POLAR, 1, ILV_KIND_READ, 4, 3, 24, 0));
        issue(make_command(ILV_MODE_DEINTERLEAVE, 1, ILV_KIND_READ, 4, 5, 576, 0));
        issue(make_command(7, 1, ILV_KIND_MODIFY, 32, 7, 0, 0));
        check_area(5, 16, 900);
        wait_idle();
        issue(make_command(6, 0, ILV_KIND_READ, 4, 5, 32, 0));
        wait_idle();
        read_counters();

        // Counters clear on a write
        reg_write_ok(ILV_ADDR_PASS_COUNT, 32'hFFFF);
        reg_write_ok(ILV_ADDR_ERROR_COUNT, 32'h1);
        expect_pass_count  = 0;
        expect_error_count = 0;
        read_counters();
    endtask

    task automatic run_softbit();
        softbit_random  = 1'b1;
        softbit_percent = 70;
        noisy_lanes     = 1'b1;
        use_qpp(6144);
        fill(5, 192, 0);
        qpp_pass(6144, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32);
        wait_cycles(150);
        main_reset_pulse(4.4);
        wait_cycles(40);
        reg_rst_n = 1'b0;
        wait_cycles(20);
        reg_rst_n = 1'b1;
        softbit_percent = 100;
        wait_cycles(100);
        main_reset_pulse(1.9);
        softbit_percent = 5;
        wait_cycles(100);
        if (softbit_words < 400)
            fail($sformatf("only %0d soft-bit cycles checked", softbit_words));
    endtask

    task automatic run_reset_edges();
        real        widths [3] = '{0.2, 0.6, 1.5};
        int         latencies [3] = '{32, 2, 17};
        pass_record p;
        int         rise_edge;
        noisy_lanes = 1'b1;
        fill(5, 512, 0);
        fill(5, 64, 600);
        fill(5, 64, 700);
        wait_idle();

        // Main resets of under one cycle, over one edge and over two edges, in
        // mid-traffic, each followed at once by a new pass
        foreach (widths[i]) begin
            issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 32 - 9 * i, 5, 512, 0), 0, 1'b1);
            wait_accepted();
            wait_cycles(70 + 11 * i);
            late_main_reset_pulse(widths[i]);
            rise_edge = edge_count;
            issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, latencies[i], 5, 64, 600));
            issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 33 - latencies[i], 5, 64, 700));
            reg_access(1'b0, ILV_ADDR_ID, '0, 1'b0, 1'b1, ILV_ID_VALUE);
            wait_accepted();
            p = history[history.size() - 2];
            if (p.accept_edge != rise_edge + 4)
                fail($sformatf("command after a %0.1f ns main reset accepted at edge %0d, expected %0d", widths[i],
                               p.accept_edge, rise_edge + 4));
            wait_idle();
            read_counters();
        end

        // Nothing written during or after the resets but the new passes
        check_area(5, 512, 0, 32, 1'b1);
        check_area(5, 64, 600);
        check_area(5, 64, 700);
        wait_idle();
        read_counters();

        // A request raised only while reg_rst_n holds the port in reset is not taken
        reg_write_ok(ILV_ADDR_REC_START, 32'h0004_0011);
        repeat (4) @(posedge reg_clk);
        #(0.6);
        reg_rst_n = 1'b0;
        #(0.3);
        reg_write = 1'b1;
        reg_addr  = 12'(ILV_ADDR_REC_START);
        reg_wdata = 32'h0009_0123;
        reg_req   = 1'b1;
        repeat (3) @(posedge reg_clk);
        #(0.6);
        reg_req = 1'b0;
        repeat (2) @(posedge reg_clk);
        #(0.8);
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        reg_read_expect(ILV_ADDR_REC_START, 32'h0004_0011);
        reg_read_expect(ILV_ADDR_ID, ILV_ID_VALUE);
    endtask

    task automatic run_hazards();
        ilv_registers_t r;
        pass_record     p;
        int             drops [LANES];
        logic [31:0]    entry;
        noisy_lanes = 1'b1;

        // Every read of the pass falls on row 0 of its bank, so reads meet
        // write-backs in all 32 banks
        r             = ilv_natural_registers();
        r.step_offset = 256;
        r.lane_a      = 1;
        set_registers(r);
        fill(5, 512, 0);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 5, 5, 512, 0), 20);
        check_area(5, 512, 0);
        wait_idle();
        p = history[history.size() - 2];
        for (int b = 0; b < LANES; b++)
            drops[b] = 0;
        foreach (p.dropped[s])
            if (p.dropped[s])
                drops[p.bank[s]]++;
        for (int b = 0; b < LANES; b++)
            if (drops[b] == 0)
                fail($sformatf("bench: row-collision pass drops no read in bank %0d", b));
        read_counters();

        // Latency rising at the shortest fence, with noise on the lanes
        // between their slots. The area at offset 0 is checked too, since no
        // write of these passes may reach it.
        use_qpp(1024);
        fill(5, 32, 0);
        fill(5, 32, 300);
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 1, 300);
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32, 300);
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 2, 300);
        qpp_pass(1024, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32, 300);
        qpp_pass(1024, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 1, 300);
        qpp_pass(1024, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 31, 300);
        check_area(5, 32, 0);
        check_area(5, 32, 300);
        wait_idle();
        read_counters();

        // LDPC table open again once the LDPC pass has completed
        for (int n = 0; n < 4; n++)
            reg_write_ok(ILV_ADDR_LDPC_TABLE + 40 + n, ilv_ldpc_entry(7 + 50 * n, 13 * n, 13));
        fill(4, 52, 800);
        wait_idle();
        issue(make_command(ILV_MODE_LDPC, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 6, 4, 13, 800, 40, 3));
        wait_idle();
        reg_read_expect(ILV_ADDR_STATUS, '0);
        reg_read_expect(ILV_ADDR_LDPC_TABLE + 42, shadow_table[42]);
        entry = ilv_ldpc_entry(120, 5, 13);
        reg_write_ok(ILV_ADDR_LDPC_TABLE + 41, entry);
        reg_read_expect(ILV_ADDR_LDPC_TABLE + 41, entry);

        // Open too while a pass of another mode follows it
        issue(make_command(ILV_MODE_LDPC, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 30, 4, 13, 800, 40, 3));
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_READ, 3, 5, 512, 0));
        wait_accepted();
        p = last_pass();
        while (edge_count < p.first_edge + 20)
            @(negedge clk);
        reg_read_expect(ILV_ADDR_STATUS, 32'h1);
        entry = ilv_ldpc_entry(33, 2, 13);
        reg_write_ok(ILV_ADDR_LDPC_TABLE + 43, entry);
        reg_read_expect(ILV_ADDR_LDPC_TABLE + 43, entry);
        reg_read_expect(ILV_ADDR_LDPC_TABLE + 40, shadow_table[40]);
        check_area(4, 52, 800);
        wait_idle();
        read_counters();
    endtask

    task automatic run_windows();
        ilv_registers_t r;
        int             lanes_log2;
        int             window;
        int             latency;
        ilv_code_t      code;
        noisy_lanes = 1'b1;
        fill(5, 1024, 0);
        wait_idle();

        // Polar bit reversal at every power-of-two window. Windows over 1,024
        // fold onto the bank twice or more, so they only read.
        for (int b = 1; b <= 12; b++) begin
            lanes_log2 = 5 - b % 4;
            window     = 1 << b;
            latency    = 1 + 5 * b % 32;
            if (window > BANK_WORDS)
                issue(make_command(ILV_MODE_POLAR, ILV_ORDER_INTERLEAVED, ILV_KIND_READ, latency, lanes_log2, window, 0));
            else
                issue_code(make_command(ILV_MODE_POLAR, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, latency, lanes_log2,
                                        window, 0), ilv_empty_code());
        end
        check_area(5, 1024, 0);
        wait_idle();

        // Recursions over windows above 2,048, up to the largest
        r              = ilv_natural_registers();
        r.step_bank    = 3;
        r.step_offset  = 5000;
        r.step2_bank   = 1;
        r.step2_offset = 2500;
        r.lane_a       = 1;
        set_registers(r);
        issue(make_command(ILV_MODE_QPP, ILV_ORDER_INTERLEAVED, ILV_KIND_READ, 9, 5, 8191, 0));
        wait_accepted();
        r                  = ilv_natural_registers();
        r.start_offset     = 1;
        r.step_offset      = 1333;
        r.lane_a           = 5;
        r.lane_c           = 2;
        r.period_bank[1]   = 4;
        r.period_offset[1] = 2155;
        r.period_bank[2]   = 17;
        r.period_offset[2] = 2049;
        r.period_bank[3]   = 30;
        r.period_offset[3] = 1444;
        set_registers(r);
        issue(make_command(ILV_MODE_ARP, ILV_ORDER_INTERLEAVED, ILV_KIND_READ, 31, 5, 2400, 0));
        wait_idle();

        // Deinterleave blocks over 512 values with each s
        for (int s = 1; s <= 3; s++) begin
            window     = 768;
            code       = ilv_empty_code();
            code.dil_s = s;
            wait_accepted();
            set_registers(ilv_deinterleave_registers(s));
            issue_code(make_command(ILV_MODE_DEINTERLEAVE, ILV_ORDER_INTERLEAVED, ILV_KIND_READ, 4 * s, 4, window,
                                    512 * (s % 2)), code);
        end
        wait_idle();
        read_counters();
    endtask

    task automatic run_small();
        int sizes [6] = '{40, 48, 56, 144, 208, 1008};
        noisy_lanes = 1'b1;
        fill(5, 64, 0);
        wait_idle();
        foreach (sizes[i]) begin
            int lanes_log2;
            lanes_log2 = ilv_code_lanes_log2(ILV_MODE_QPP, sizes[i]);
            use_qpp(sizes[i]);
            qpp_pass(sizes[i], ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 1 + 6 * i);
            qpp_pass(sizes[i], ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 32 - 5 * i);
            qpp_pass(sizes[i], ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 3);
            check_area(lanes_log2, sizes[i] >> lanes_log2, 0);
        end

        // One, two and four lanes
        for (int lanes_log2 = 0; lanes_log2 < 3; lanes_log2++) begin
            issue(make_command(ILV_MODE_QPP, ILV_ORDER_NATURAL, ILV_KIND_MODIFY, 7, lanes_log2, 40, 8));
            issue(make_command(ILV_MODE_POLAR, ILV_ORDER_INTERLEAVED, ILV_KIND_MODIFY, 11, lanes_log2, 8, 16));
        end
        check_area(5, 64, 0);
        wait_idle();
        read_counters();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        fail("watchdog: run did not end");
        finish_run();
    end

    initial begin
        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        for (int b = 0; b < LANES; b++)
            for (int o = 0; o < BANK_WORDS; o++)
                bank_known[b][o] = 1'b0;
        for (int i = 0; i < 256; i++) begin
            shadow_table[i] = '0;
            table_known[i]  = 1'b0;
        end
        for (int i = 0; i < 64; i++)
            for (int lane = 0; lane < LANES; lane++)
                drive_set[i][lane] = 1'b0;
        for (int i = 0; i < 4; i++) begin
            softbit_sent_valid[i] = 1'b0;
            softbit_sent_data[i]  = '0;
        end
        reset_shadow();
        edge_count           = 0;
        release_count        = 0;
        reg_release_count    = 0;
        reg_main_release     = 0;
        main_fell            = 1'b0;
        main_fell_clk        = 1'b0;
        main_pulse_seen      = 1'b0;
        error_count          = 0;
        error_edges          = 0;
        pass_number          = 0;
        fence_edge           = 0;
        last_done_edge       = 0;
        checks_on            = 1'b0;
        in_main_reset        = 1'b0;
        noisy_lanes          = 1'b0;
        show_passes          = $test$plusargs("show_passes");
        softbit_random       = 1'b1;
        softbit_percent      = 50;
        softbit_checked_from = 4;
        softbit_words        = 0;
        busy_cycle_last      = -100;
        max_lanes_at_once    = 0;
        measure_lanes        = 1'b0;
        reg_state            = REG_IDLE;
        reg_request_id       = 0;
        reg_complete_id      = 0;
        reg_ack_last         = 1'b0;
        reg_checks_on        = 1'b0;
        reg_low_seen         = 1'b1;
        reg_slow_master      = 1'b0;
        reg_hold_cycles      = 0;

        start_run();
        tests = test_name;
        while (tests.len() != 0) begin
            string name;
            int    cut;
            cut = tests.len();
            for (int i = 0; i < tests.len(); i++)
                if (tests[i] == ",") begin
                    cut = i;
                    break;
                end
            name  = tests.substr(0, cut - 1);
            tests = (cut < tests.len()) ? tests.substr(cut + 1, tests.len() - 1) : "";
            run_test(name);
        end
        wait_cycles(10);
        finish_run();
    end

    // A run may name several tests, separated by commas, in order.
    task automatic run_test(string name);
        case (name)
            "workload":    run_workload();
            "modes":       run_modes();
            "latency":     run_latency();
            "collide":     run_collide();
            "main_reset":  run_main_reset();
            "reg_reset":   run_reg_reset();
            "registers":   run_registers();
            "softbit":     run_softbit();
            "small":       run_small();
            "reset_edges": run_reset_edges();
            "hazards":     run_hazards();
            "windows":     run_windows();
            "main_reset_traffic": run_main_reset_traffic();
            "reg_reset_traffic":  run_reg_reset_traffic();
            default:       fail($sformatf("unknown test %s", name));
        endcase
    endtask

endmodule
