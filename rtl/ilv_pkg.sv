// ============================================================================
// ilv_pkg.sv : shared sizes and codes of the fabric
// ============================================================================

package ilv_pkg;

    // Sizing
    localparam int RECURSION_UNITS = 16;
    localparam int LANES           = 32;
    localparam int QUADRANT_LANES  = 8;
    localparam int WORD_BITS       = 16;
    localparam int PORT_BITS       = WORD_BITS + 1;
    localparam int OFFSET_BITS     = 13;
    localparam int BANK_BITS       = 5;
    localparam int SPLIT_BITS      = OFFSET_BITS + BANK_BITS;
    localparam int ADDRESS_BITS    = 10;

    // Command modes
    localparam logic [2:0] MODE_QPP          = 3'd0;
    localparam logic [2:0] MODE_ARP          = 3'd1;
    localparam logic [2:0] MODE_DEINTERLEAVE = 3'd2;
    localparam logic [2:0] MODE_LDPC         = 3'd3;
    localparam logic [2:0] MODE_POLAR        = 3'd4;

    // Command kinds
    localparam logic [1:0] KIND_READ        = 2'd0;
    localparam logic [1:0] KIND_WRITE       = 2'd1;
    localparam logic [1:0] KIND_MODIFY      = 2'd2;

endpackage
