// ============================================================================
// ilv_register_crossing_tb.sv : register port crossing at reset edges
// ============================================================================

`timescale 1ns/1ps

module ilv_register_crossing_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    // At 888 ps the clk cycle that starts an access ends at most 3.6 ns
    // after the reg_clk edge that launched it, so no reg_clk edge falls in
    // it. The table case runs clk at 2 ns, where every such cycle holds one.
    localparam real CLK_RATED_NS  = 0.888;
    localparam real CLK_SLOW_NS   = 2.0;
    localparam real REG_PERIOD_NS = 4.0;
    localparam real REG_PHASE_NS  = 1.37;
    localparam real WINDOW_NS     = 0.05;
    localparam real DEPOSIT_NS    = 0.001;
    localparam int  REG_TIMEOUT   = 40;
    localparam int  FLAG_EVENTS   = 5;

    localparam logic [11:0] ADDR_FLAG_COUNT = 12'h002;
    localparam logic [11:0] ADDR_REC_START  = 12'h010;
    localparam logic [11:0] ADDR_REC_STEP   = 12'h011;
    localparam logic [11:0] ADDR_TABLE      = 12'h100;
    localparam logic [7:0]  TARGET_ROW      = 8'hAB;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic clk;
    logic reg_clk;
    real  clk_period_ns;
    real  clk_stretch_ns;
    real  clk_rise_ns;
    real  reg_rise_ns;

    // A stretch lengthens one low phase, which moves clk against reg_clk.
    initial begin
        clk            = 1'b0;
        clk_period_ns  = CLK_RATED_NS;
        clk_stretch_ns = 0.0;
        forever begin
            #(clk_period_ns / 2.0) clk = 1'b1;
            #(clk_period_ns / 2.0) clk = 1'b0;
            if (clk_stretch_ns > 0.0) begin
                #(clk_stretch_ns);
                clk_stretch_ns = 0.0;
            end
        end
    end

    initial begin
        reg_clk = 1'b0;
        #(REG_PHASE_NS);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end

    always @(posedge clk)
        clk_rise_ns = $realtime;

    always @(posedge reg_clk)
        reg_rise_ns = $realtime;

    // ========================================================================
    // Design, wired as in ilv_register_port
    // ========================================================================

    logic        rst_n;
    logic        reg_rst_n;
    logic        reset_main_n;
    logic        reset_register_n;
    logic        reg_req;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_ack;
    logic        reg_error;
    logic        request_level;
    logic        request_write;
    logic [11:0] request_address;
    logic [23:0] request_wdata;
    logic        acknowledge_level;
    logic [31:0] response_rdata;
    logic        response_error;
    logic        flag_event;

    ilv_reset_sync u_reset_main (
        .clk           (clk),
        .async_reset_n (rst_n),
        .scan_mode     (1'b0),
        .sync_reset_n  (reset_main_n)
    );

    ilv_reset_sync u_reset_register (
        .clk           (reg_clk),
        .async_reset_n (reg_rst_n),
        .scan_mode     (1'b0),
        .sync_reset_n  (reset_register_n)
    );

    ilv_register_bridge u_bridge (
        .reg_clk           (reg_clk),
        .reset_n           (reset_register_n),
        .rst_n             (rst_n),
        .scan_mode         (1'b0),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .reg_ack           (reg_ack),
        .reg_error         (reg_error),
        .request_level     (request_level),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_wdata     (request_wdata),
        .acknowledge_level (acknowledge_level),
        .response_rdata    (response_rdata),
        .response_error    (response_error)
    );

    // Request word paths
    logic [36:0] word_sent;
    logic [36:0] word_seen;
    real         word_delay_ns [37];

    assign word_sent = {request_write, request_address, request_wdata};

    for (genvar i = 0; i < 37; i++) begin : g_word
        always @(word_sent[i])
            word_seen[i] <= #(word_delay_ns[i]) word_sent[i];
    end

    ilv_register_file u_file (
        .clk               (clk),
        .reset_n           (reset_main_n),
        .scan_en           (1'b0),
        .request_level     (request_level),
        .request_write     (word_seen[36]),
        .request_address   (word_seen[35:24]),
        .request_wdata     (word_seen[23:0]),
        .acknowledge_level (acknowledge_level),
        .response_rdata    (response_rdata),
        .response_error    (response_error),
        .status_running    (1'b0),
        .status_queued     (1'b0),
        .status_locked     (1'b0),
        .flag_event        (flag_event),
        .pass_event        (1'b0),
        .error_event       (1'b0),
        .collision_bits    (32'd0),
        .table_prefetch    (1'b0),
        .table_address     (8'd0),
        .table_data        (),
        .rec_start         (),
        .rec_step          (),
        .rec_step2         (),
        .rec_lane          (),
        .rec_period        (),
        .dil_s             ()
    );

    // ========================================================================
    // Late flop groups
    // ========================================================================

    // The late bridge sees both resets WINDOW_NS later. A group named late
    // takes its flops' values from it at a reg_clk edge that follows a reset
    // fall by less than WINDOW_NS, as a group that resolves the edge late does.
    typedef enum int {GROUP_NONE, GROUP_PORT, GROUP_REQUEST} group_t;

    logic   late_rst_n;
    logic   late_reset_register_n;

    group_t late_group;
    real    main_fall_ns;
    real    register_fall_ns;
    int     deposits;

    always @(rst_n)
        late_rst_n <= #(WINDOW_NS) rst_n;

    always @(reset_register_n)
        late_reset_register_n <= #(WINDOW_NS) reset_register_n;

    ilv_register_bridge u_late_bridge (
        .reg_clk           (reg_clk),
        .reset_n           (late_reset_register_n),
        .rst_n             (late_rst_n),
        .scan_mode         (1'b0),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (),
        .reg_ack           (),
        .reg_error         (),
        .request_level     (),
        .request_write     (),
        .request_address   (),
        .request_wdata     (),
        .acknowledge_level (acknowledge_level),
        .response_rdata    (response_rdata),
        .response_error    (response_error)
    );

    always @(negedge rst_n)
        main_fall_ns = $realtime;

    always @(negedge reset_register_n)
        register_fall_ns = $realtime;

    always @(posedge reg_clk) begin
        if (late_group == GROUP_PORT && $realtime - main_fall_ns < WINDOW_NS) begin
            #(DEPOSIT_NS);
            deposit_port_state();
            force u_bridge.reg_error_reg = u_late_bridge.reg_error_reg;
            release u_bridge.reg_error_reg;
            deposits++;
        end
        if (late_group == GROUP_REQUEST && $realtime - register_fall_ns < WINDOW_NS) begin
            #(DEPOSIT_NS);
            force u_bridge.request_level = u_late_bridge.request_level;
            release u_bridge.request_level;
            deposits++;
        end
    end

    // Icarus takes no cast to the enum of another instance, so the state is
    // stepped through its values until it matches.
    task automatic deposit_port_state();
        force u_bridge.port_state = u_bridge.port_state.first();
        release u_bridge.port_state;
        for (int i = 0; i < 16 && int'(u_bridge.port_state) != int'(u_late_bridge.port_state); i++) begin
            force u_bridge.port_state = u_bridge.port_state.next();
            release u_bridge.port_state;
        end
    endtask

    // The late bridge must follow the bridge until the edge that a trial aims at.
    task automatic check_late_bridge(string name);
        if (u_late_bridge.port_state !== u_bridge.port_state ||
            u_late_bridge.reg_rdata !== u_bridge.reg_rdata ||
            u_late_bridge.reg_ack_reg !== u_bridge.reg_ack_reg ||
            u_late_bridge.reg_error_reg !== u_bridge.reg_error_reg ||
            u_late_bridge.request_level !== u_bridge.request_level ||
            u_late_bridge.request_write !== u_bridge.request_write ||
            u_late_bridge.request_address !== u_bridge.request_address ||
            u_late_bridge.request_wdata !== u_bridge.request_wdata ||
            u_late_bridge.settle !== u_bridge.settle)
            miss(name, "bench: the late bridge differs from the bridge before the reset");
    endtask

    // ========================================================================
    // Reporting
    // ========================================================================

    string case_name;
    int    trial;
    int    misses;
    int    case_misses;
    int    case_trials;
    int    case_deposits;
    bit    bad_input;

    function automatic void miss(string name, string message);
        misses++;
        case_misses++;
        $display("CROSSING FAIL %s trial %0d at %0.3f ns: %s", name, trial, $realtime, message);
    endfunction

    task automatic begin_case(string name);
        case_name     = name;
        case_misses   = 0;
        case_trials   = 0;
        case_deposits = deposits;
    endtask

    task automatic end_case();
        $display("%s: %0d trials, %0d with a late group, %0d misses, %s", case_name, case_trials,
                 deposits - case_deposits, case_misses, (case_misses == 0) ? "PASS" : "FAIL");
    endtask

    // ========================================================================
    // Register master
    // ========================================================================

    real request_rise_ns;

    // Raised 1 ns after a reg_clk edge and held until reg_ack. A register
    // port reset drops the access.
    task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output bit acked, output bit error, output logic [31:0] rdata);
        acked = 1'b0;
        error = 1'b0;
        rdata = 'x;
        @(posedge reg_clk);
        #(1.0);
        request_rise_ns = reg_rise_ns;
        reg_write       = write;
        reg_addr        = address;
        reg_wdata       = data;
        reg_req         = 1'b1;
        for (int i = 0; i < REG_TIMEOUT && !acked; i++) begin
            @(negedge reg_clk);
            if (!reg_rst_n)
                break;
            if (reg_ack === 1'b1) begin
                acked = 1'b1;
                error = (reg_error === 1'b1);
                rdata = reg_rdata;
            end
        end
        if (!reg_rst_n) begin
            reg_req = 1'b0;
        end else begin
            @(posedge reg_clk);
            #(1.0);
            reg_req = 1'b0;
        end
        @(posedge reg_clk);
    endtask

    task automatic reg_write_ok(logic [11:0] address, logic [31:0] data);
        bit          acked;
        bit          error;
        logic [31:0] rdata;
        reg_access(1'b1, address, data, acked, error, rdata);
        if (!acked || error)
            miss(case_name, $sformatf("bench: write of %03h ended with reg_ack %b reg_error %b", address, acked,
                                      error));
    endtask

    task automatic reg_read_ok(input logic [11:0] address, output logic [31:0] value);
        bit acked;
        bit error;
        reg_access(1'b0, address, '0, acked, error, value);
        if (!acked || error)
            miss(case_name, $sformatf("bench: read of %03h ended with reg_ack %b reg_error %b", address, acked, error));
    endtask

    task automatic count_flags(int events);
        repeat (events) begin
            @(posedge clk);
            #(0.1);
            flag_event = 1'b1;
            @(posedge clk);
            #(0.1);
            flag_event = 1'b0;
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Both resets, with clk at the period given. A gap of 0 or more sets the
    // first clk edge after each reg_clk edge that many ns after it, which
    // needs a period that divides the reg_clk period.
    task automatic full_reset(real period_ns, real gap_ns);
        real next_rise;
        real wanted;
        late_group = GROUP_NONE;
        reg_req    = 1'b0;
        flag_event = 1'b0;
        rst_n      = 1'b0;
        reg_rst_n  = 1'b0;
        repeat (2) @(posedge reg_clk);
        clk_period_ns = period_ns;
        repeat (3) @(posedge clk);
        if (gap_ns >= 0.0) begin
            @(posedge clk);
            next_rise      = $realtime + clk_period_ns;
            wanted         = REG_PHASE_NS + REG_PERIOD_NS / 2.0 + gap_ns;
            clk_stretch_ns = wanted - next_rise;
            clk_stretch_ns = clk_stretch_ns - clk_period_ns * $floor(clk_stretch_ns / clk_period_ns);
        end
        repeat (2) @(posedge reg_clk);
        #(1.0);
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        #(2.0);
        rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
    endtask

    // Release away from every reg_clk edge, then let the flag clear
    task automatic release_main();
        repeat (3) @(posedge reg_clk);
        #(2.0);
        rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
    endtask

    // ========================================================================
    // Main reset while a read crosses
    // ========================================================================

    // rst_n falls lead_ns before the reg_clk edge that comes edge_index
    // edges after the acknowledge rises. The reply is taken at the third.
    task automatic main_reset_trial(int edge_index, real lead_ns);
        logic [31:0] value;
        logic [31:0] seen;
        logic [11:0] address;
        bit          acked;
        bit          error;
        logic [31:0] rdata;
        real         fall;
        string       place;
        trial++;
        case_trials++;
        full_reset(CLK_RATED_NS, -1.0);
        value = 32'h0001_0000 * (trial % 31 + 1) | 32'(13 * trial + 1);
        reg_write_ok(ADDR_REC_START, value);
        reg_read_ok(ADDR_REC_START, seen);
        if (seen !== value)
            miss(case_name, $sformatf("bench: REC_START reads %08h after a write of %08h", seen, value));
        reg_write_ok(ADDR_REC_STEP, 32'h0000_0777);

        // The bad input reads another register than the one checked
        address = bad_input ? ADDR_REC_STEP : ADDR_REC_START;
        fork
            reg_access(1'b0, address, '0, acked, error, rdata);
            begin
                @(posedge acknowledge_level);
                fall = reg_rise_ns + edge_index * REG_PERIOD_NS - lead_ns;
                #(fall - $realtime);
                check_late_bridge(case_name);
                late_group = GROUP_PORT;
                rst_n      = 1'b0;
            end
        join
        release_main();
        late_group = GROUP_NONE;

        place = $sformatf("edge %0d, lead %0.0f ps", edge_index, lead_ns * 1000.0);
        $display("%s trial %0d: %s, reg_ack %b reg_error %b reg_rdata %08h", case_name, trial, place, acked, error,
                 rdata);
        if (!acked)
            miss(case_name, {place, ": read in flight at a main reset got no reg_ack"});
        else if (!error && rdata !== value)
            miss(case_name, $sformatf("%s: reg_ack without reg_error and reg_rdata %08h, not the reply %08h", place,
                                      rdata, value));
    endtask

    // ========================================================================
    // Register port reset as an access launches
    // ========================================================================

    // The access before is a FLAG_COUNT write, and events are counted after
    // it. reg_rst_n falls lead_ns before the edge that launches the next
    // access, or before the edge after it.
    task automatic register_reset_trial(int edge_index, real lead_ns);
        logic [31:0] value;
        logic [31:0] count;
        logic [11:0] address;
        bit          acked;
        bit          error;
        logic [31:0] rdata;
        real         fall;
        string       place;
        trial++;
        case_trials++;
        full_reset(CLK_RATED_NS, -1.0);
        value = 32'h0002_0000 | 32'(29 * trial + 3);
        reg_write_ok(ADDR_FLAG_COUNT, 32'h0);
        count_flags(FLAG_EVENTS);

        // The bad input repeats the FLAG_COUNT write itself
        address = bad_input ? ADDR_FLAG_COUNT : ADDR_REC_STEP;
        fork
            reg_access(1'b1, address, value, acked, error, rdata);
            begin
                @(posedge reg_req);
                fall = request_rise_ns + (1 + edge_index) * REG_PERIOD_NS - lead_ns;
                #(fall - $realtime);
                check_late_bridge(case_name);
                late_group = GROUP_REQUEST;
                reg_rst_n  = 1'b0;
            end
        join
        repeat (3) @(posedge reg_clk);
        #(2.0);
        reg_rst_n = 1'b1;
        repeat (3) @(posedge reg_clk);
        late_group = GROUP_NONE;

        place = $sformatf("edge %0d, lead %0.0f ps", edge_index, lead_ns * 1000.0);
        if (acked)
            miss(case_name, {place, ": access in flight at a register port reset got reg_ack"});
        reg_read_ok(ADDR_FLAG_COUNT, count);
        $display("%s trial %0d: %s, FLAG_COUNT %0d", case_name, trial, place, count);
        if (count !== FLAG_EVENTS)
            miss(case_name, $sformatf("%s: FLAG_COUNT %0d after %0d events, an earlier access was performed again",
                                      place, count, FLAG_EVENTS));
        reg_read_ok(ADDR_REC_STEP, rdata);
        if (!bad_input && rdata !== 32'h0 && rdata !== value)
            miss(case_name, $sformatf("%s: REC_STEP %08h, neither 0 nor the write in flight %08h", place, rdata,
                                      value));
    endtask

    // ========================================================================
    // Main reset as a table write starts on clk
    // ========================================================================

    logic [31:0] table_value [256];
    bit          table_watch;
    logic [7:0]  table_allowed;

    // Rows that a partly cleared address of the target can name
    function automatic bit near_target(int row);
        return (row & ~int'(TARGET_ROW)) == 0;
    endfunction

    // Writes that the macro takes at each clk edge
    int table_writes;

    always @(posedge clk) begin
        if (table_watch && u_file.table_enable !== 1'b0 && u_file.table_write !== 1'b0)
            table_writes++;
        if (table_watch && u_file.table_enable !== 1'b0 && u_file.table_write !== 1'b0 &&
            u_file.table_row !== table_allowed)
            miss(case_name, $sformatf("table row %02h written with %06h, only row %02h may be", u_file.table_row,
                                      u_file.table_wdata, table_allowed));
    end

    // The access starts in the clk cycle after the second clk edge that
    // sees request_level, and the first table write is taken one edge later.
    task automatic table_calibration();
        bit          acked;
        bit          error;
        logic [31:0] rdata;
        int          edges;
        fork
            reg_access(1'b1, ADDR_TABLE + 12'h055, 32'h0000_0055, acked, error, rdata);
            begin
                @(posedge request_level);
                edges = 0;
                do begin
                    @(posedge clk);
                    edges++;
                end while (!(u_file.table_enable === 1'b1 && u_file.table_write === 1'b1) && edges < 10);
                if (edges != 4)
                    miss(case_name, $sformatf("bench: the macro takes the write at clk edge %0d after the request",
                                              edges));
            end
        join
        if (!acked || error)
            miss(case_name, "bench: calibration write failed");
    endtask

    // rst_n falls lead_ns before the first reg_clk edge after the access
    // starts, gap_ns before the clk edge that loads the table registers.
    task automatic table_trial(real gap_ns, real lead_ns);
        bit          acked;
        bit          error;
        logic [31:0] rdata;
        logic [31:0] value;
        real         fall;
        real         cycle_end;
        string       place;
        trial++;
        case_trials++;
        full_reset(CLK_SLOW_NS, gap_ns);
        table_calibration();

        // The bad input writes a row next to the one checked
        table_allowed = TARGET_ROW;
        table_writes  = 0;
        table_watch   = 1'b1;
        fork
            reg_access(1'b1, ADDR_TABLE + (bad_input ? 12'h0AA : 12'(TARGET_ROW)), 32'h00FF_FFFF, acked, error, rdata);
            begin
                @(posedge request_level);
                fall = reg_rise_ns + REG_PERIOD_NS - lead_ns;
                @(posedge clk);
                @(posedge clk);
                cycle_end = $realtime + clk_period_ns;
                if (fall <= $realtime || fall >= cycle_end)
                    miss(case_name, $sformatf("bench: reset at %0.3f ns outside the starting cycle %0.3f to %0.3f ns",
                                              fall, $realtime, cycle_end));
                if (cycle_end - (fall + lead_ns) < gap_ns - 0.01 || cycle_end - (fall + lead_ns) > gap_ns + 0.01)
                    miss(case_name, $sformatf("bench: reg_clk edge %0.3f ns before the loading edge, %0.3f intended",
                                              cycle_end - fall - lead_ns, gap_ns));
                #(fall - $realtime);
                rst_n = 1'b0;
            end
        join
        release_main();
        table_watch = 1'b0;
        place = $sformatf("gap %0.0f ps, lead %0.0f ps", gap_ns * 1000.0, lead_ns * 1000.0);
        $display("%s trial %0d: %s, %0d table writes", case_name, trial, place, table_writes);
        if (!acked)
            miss(case_name, {place, ": table write in flight at a main reset got no reg_ack"});

        // Every other row that the target's address can turn into is kept
        for (int row = 0; row < 256; row++) begin
            if (!near_target(row) || row == TARGET_ROW)
                continue;
            reg_read_ok(ADDR_TABLE + 12'(row), value);
            if (value !== table_value[row]) begin
                miss(case_name, $sformatf("%s: table row %02h reads %08h after the reset, %08h written", place,
                                          8'(row), value, table_value[row]));
                reg_write_ok(ADDR_TABLE + 12'(row), table_value[row]);
            end
        end
    endtask

    task automatic fill_table();
        for (int row = 0; row < 256; row++) begin
            if (!near_target(row))
                continue;
            table_value[row] = 32'h00C0_0000 | 32'(row) << 8 | 32'(row);
            reg_write_ok(ADDR_TABLE + 12'(row), table_value[row]);
        end
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    string cases;

    initial begin
        #(200000.0);
        $display("CROSSING FAIL watchdog: the bench did not end");
        $display("REGISTER CROSSING FAIL: watchdog");
        $finish;
    end

    real leads [4] = '{0.01, 0.025, 0.04, 0.2};
    real gaps [5]  = '{0.10, 0.25, 0.40, 0.60, 0.85};

    initial begin
        // Request word path delays up to one clk period, each bit its own.
        // Write and table select are the slowest, the row bits spread below.
        word_delay_ns[36] = 0.87;
        for (int i = 32; i < 36; i++)
            word_delay_ns[i] = 0.86;
        for (int i = 0; i < 8; i++)
            word_delay_ns[24 + i] = 0.05 + 0.1 * ((3 * i) % 8);
        for (int i = 0; i < 24; i++)
            word_delay_ns[i] = 0.035 * i;

        cases = "main_reset,register_reset,table_write";
        void'($value$plusargs("cases=%s", cases));
        bad_input        = $test$plusargs("bad_input");
        misses           = 0;
        trial            = 0;
        deposits         = 0;
        late_group       = GROUP_NONE;
        main_fall_ns     = -1.0e9;
        register_fall_ns = -1.0e9;
        table_watch      = 1'b0;
        reg_req          = 1'b0;
        reg_write        = 1'b0;
        reg_addr         = '0;
        reg_wdata        = '0;
        flag_event       = 1'b0;
        rst_n            = 1'b0;
        reg_rst_n        = 1'b0;

        if (has_case("main_reset")) begin
            begin_case("main_reset");
            for (int edge_index = 1; edge_index <= 4; edge_index++)
                foreach (leads[i])
                    main_reset_trial(edge_index, leads[i]);
            end_case();
        end

        if (has_case("register_reset")) begin
            begin_case("register_reset");
            for (int edge_index = 0; edge_index <= 1; edge_index++)
                foreach (leads[i])
                    register_reset_trial(edge_index, leads[i]);
            end_case();
        end

        if (has_case("table_write")) begin
            begin_case("table_write");
            full_reset(CLK_SLOW_NS, -1.0);
            fill_table();
            foreach (gaps[i]) begin
                table_trial(gaps[i], 0.03);
                table_trial(gaps[i], 1.0);
            end
            end_case();
        end

        if (misses == 0)
            $display("REGISTER CROSSING PASS");
        else
            $display("REGISTER CROSSING FAIL: %0d misses", misses);
        $finish;
    end

    function automatic bit has_case(string name);
        for (int i = 0; i + name.len() <= cases.len(); i++)
            if (cases.substr(i, i + name.len() - 1) == name)
                return 1'b1;
        return 1'b0;
    endfunction

endmodule
