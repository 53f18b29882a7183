// ============================================================================
// clocks_low.v    Start assumption on the free clocks, for proofs
// ============================================================================

// Read with the native front end, which takes an initial assumption
module clocks_low (
    input clk_smp,
    input clk_scan
);

    initial assume (!clk_smp && !clk_scan);

endmodule
