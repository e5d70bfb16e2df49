// ============================================================================
// scan_shift_tb.sv : scan shift testbench for either level
// ============================================================================

module scan_shift_tb;

`ifdef TOP_LEVEL
    localparam int CHAINS = 40;
`else
    localparam int CHAINS = 8;
`endif
    localparam int LONGEST = 8192;
    localparam int WINDOW  = 256;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // Shift mode: every clock at one period, enables high, resets released
`ifdef TOP_LEVEL
    jerboa_ilv dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .reg_clk   (clk),
        .reg_rst_n (1'b1),
        .scan_en   (1'b1),
        .scan_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    ilv_quadrant dut (
        .clk      (clk),
        .reset_n  (1'b1),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    int          length [CHAINS];
    int          inverting [CHAINS];
    bit          sent [CHAINS][LONGEST + WINDOW];
    int unsigned state [CHAINS];
    int          errors [CHAINS];
    int          compared [CHAINS];
    int          first_error [CHAINS];

    // Chain lengths
    initial begin
        string path;
        int    file;
        int    chain;
        int    count;
        int    scan_flops;
        int    cycles;
        int    failed;
        int    n;

        foreach (length[c]) begin
            length[c]    = 0;
            inverting[c] = 0;
        end
        if (!$value$plusargs("lengths=%s", path))
            $fatal(1, "no +lengths file");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot read %s", path);
        while ($fscanf(file, "%d %d %d", chain, count, scan_flops) == 3)
            if (chain >= 0 && chain < CHAINS) begin
                length[chain]    = count;
                inverting[chain] = scan_flops;
            end
        $fclose(file);

        // A pseudo-random pattern for each chain, from its own seed
        cycles = 0;
        foreach (length[c]) begin
            state[c]       = 32'h1357_9bdf ^ (c * 32'h0101_0101);
            errors[c]      = 0;
            compared[c]    = 0;
            first_error[c] = -1;
            if (length[c] + WINDOW > cycles)
                cycles = length[c] + WINDOW;
        end
        if (cycles > LONGEST + WINDOW)
            $fatal(1, "a chain is longer than %0d flops", LONGEST);

        // Shift. After edge k a chain of n flops shows the bit sent before
        // edge k - n + 1, inverted when it holds an odd number of scan flops,
        // because each scan flop drives the next one from QN.
        for (int k = 0; k < cycles; k++) begin
            foreach (state[c]) begin
                state[c] ^= state[c] << 13;
                state[c] ^= state[c] >> 17;
                state[c] ^= state[c] << 5;
                sent[c][k] = state[c][0];
                scan_in[c] = state[c][0];
            end
            #5 clk = 1'b1;
            #1;
            foreach (length[c]) begin
                n = length[c];
                if (n > 0 && k >= n - 1 && k < n - 1 + WINDOW) begin
                    compared[c]++;
                    if (scan_out[c] !== (sent[c][k - n + 1] ^ inverting[c][0])) begin
                        if (errors[c] == 0)
                            first_error[c] = k;
                        errors[c]++;
                    end
                end
            end
            #4 clk = 1'b0;
        end

        // One line a chain
        failed = 0;
        foreach (length[c]) begin
            if (length[c] == 0) begin
                $display("chain %2d  no length in the chain report  FAIL", c);
                failed++;
            end else if (compared[c] != WINDOW) begin
                $display("chain %2d  %5d flops  %0d of %0d bits compared  FAIL",
                         c, length[c], compared[c], WINDOW);
                failed++;
            end else if (errors[c] != 0) begin
                $display("chain %2d  %5d flops  %0d of %0d bits wrong from cycle %0d  FAIL",
                         c, length[c], errors[c], WINDOW, first_error[c]);
                failed++;
            end else if (inverting[c] % 2) begin
                $display("chain %2d  %5d flops  %0d bits out after %0d cycles, inverted  PASS",
                         c, length[c], WINDOW, length[c]);
            end else begin
                $display("chain %2d  %5d flops  %0d bits out after %0d cycles  PASS",
                         c, length[c], WINDOW, length[c]);
            end
        end
        if (failed == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
