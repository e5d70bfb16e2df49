// ============================================================================
// ilv_register_bridge.sv : register port handshake on reg_clk
// ============================================================================

module ilv_register_bridge (
    input  logic        reg_clk,
    input  logic        reset_n,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_ack,
    output logic        reg_error,

    // Request to the clk side, held from the edge that raises request_level
    // until the acknowledge is seen low. No register keeps write bits above
    // 23.
    output logic        request_level,
    output logic        request_write,
    output logic [11:0] request_address,
    output logic [23:0] request_wdata,

    // Response from the clk side, held while acknowledge_level is high
    input  logic        acknowledge_level,
    input  logic [31:0] response_rdata,
    input  logic        response_error
);

    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_WAIT,
        PORT_BUSY,
        PORT_DRAIN
    } port_state_t;

    port_state_t port_state;
    logic        main_ready;
    logic        acknowledge_seen;
    logic [1:0]  settle;
    logic        crossing_free;
    logic        port_request;
    logic        launch;
    logic        reply;
    logic        reg_ack_reg;
    logic        reg_error_reg;
    logic [1:0]  main_sync;
    logic        main_ok;
    logic        wait_old;

    // Main-reset flag, set by rst_n at once and cleared two edges after release
    ilv_reset_sync u_main_flag (
        .clk           (reg_clk),
        .async_reset_n (rst_n),
        .scan_mode     (scan_mode),
        .sync_reset_n  (main_ready)
    );

    ilv_sync u_acknowledge_sync (
        .clk      (reg_clk),
        .reset_n  (main_ready),
        .data_in  (acknowledge_level),
        .data_out (acknowledge_seen)
    );

    // ========================================================================
    // Main-reset flag, synchronized for the port
    // ========================================================================

    // The flag falls asynchronously to reg_clk, so the port flops take it
    // only through main_sync. main_ok at edge n tells whether the flag was
    // clear at edge n - 2. It resets high, so that the port is ready as soon
    // as reg_rst_n ends.
    always_ff @(posedge reg_clk) begin
        if (!reset_n)
            main_sync <= 2'b11;
        else
            main_sync <= {main_sync[0], main_ready};
    end

    assign main_ok = main_sync[1];

    // ========================================================================
    // Crossing to the clk side
    // ========================================================================

    // The request level and the acknowledge synchronizer are reset by the
    // main-reset flag alone. A reg_rst_n lets the handshake in flight run to
    // its end, because the clk side may already have seen the request and
    // will read the hold registers.
    //
    // A new request needs a real low sample of the acknowledge (settle[1]
    // skips the synchronizer's reset value). After a main reset the clk side
    // holds its acknowledge high until it has seen the request low.
    assign crossing_free = ~request_level & settle[1] & ~acknowledge_seen;
    assign port_request  = (port_state == PORT_WAIT) | ((port_state == PORT_IDLE) & reg_req);
    assign launch        = port_request & reset_n & crossing_free;
    assign reply         = request_level & acknowledge_seen;

    always_ff @(posedge reg_clk) begin
        if (!main_ready) begin
            settle        <= 2'b00;
            request_level <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (launch)
                request_level <= 1'b1;
            else if (reply)
                request_level <= 1'b0;
        end
    end

    // The hold registers have no reset and follow the port while the
    // crossing is free, so the word always belongs to the request that
    // request_level raises, whichever way a reset resolves at that edge. A
    // main reset clears settle and so holds the word until two edges after
    // the flag clears, long after the clk side has stopped reading it.
    always_ff @(posedge reg_clk) begin
        if (crossing_free) begin
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_wdata   <= reg_wdata[23:0];
        end
    end

    // ========================================================================
    // Port handshake
    // ========================================================================

    // A request taken while an earlier access still crosses waits in
    // PORT_WAIT. The reply of an access dropped by reg_rst_n finds the port
    // outside PORT_BUSY and is discarded.
    //
    // A waiting request fails if the flag was set at an edge at which it was
    // already waiting, which main_ok shows two edges later (wait_old). It
    // cannot launch before then, because settle needs the flag clear for two
    // edges. A request first sampled once the flag has cleared is therefore
    // taken, although main_ok is still low.
    always_ff @(posedge reg_clk) begin
        if (!reset_n) begin
            port_state    <= PORT_IDLE;
            reg_rdata     <= 32'd0;
            reg_ack_reg   <= 1'b0;
            reg_error_reg <= 1'b0;
            wait_old      <= 1'b0;
        end else begin
            reg_ack_reg   <= 1'b0;
            reg_error_reg <= 1'b0;
            wait_old      <= 1'b0;
            case (port_state)
                PORT_IDLE, PORT_WAIT: begin
                    if (wait_old & ~main_ok) begin
                        reg_rdata     <= 32'd0;
                        reg_ack_reg   <= 1'b1;
                        reg_error_reg <= 1'b1;
                        port_state    <= PORT_DRAIN;
                    end else if (launch) begin
                        port_state <= PORT_BUSY;
                    end else if (port_request) begin
                        port_state <= PORT_WAIT;
                        wait_old   <= port_state == PORT_WAIT;
                    end
                end
                PORT_BUSY: begin
                    if (~main_ok) begin
                        reg_rdata     <= 32'd0;
                        reg_ack_reg   <= 1'b1;
                        reg_error_reg <= 1'b1;
                        port_state    <= PORT_DRAIN;
                    end else if (reply) begin
                        reg_rdata     <= response_rdata;
                        reg_ack_reg   <= 1'b1;
                        reg_error_reg <= response_error;
                        port_state    <= PORT_DRAIN;
                    end
                end
                default: begin
                    if (~reg_req)
                        port_state <= PORT_IDLE;
                end
            endcase
        end
    end

    // Outputs fall as soon as the reset asserts
    assign reg_ack   = reg_ack_reg & reset_n;
    assign reg_error = reg_error_reg & reset_n;

endmodule
