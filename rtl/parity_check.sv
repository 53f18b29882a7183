// ============================================================================
// parity_check.sv    Two-rail even-parity checker for one SRAM word
// ============================================================================

module parity_check (
    input  logic [31:0] word,
    output logic        error
);

    logic rail_low;
    logic rail_high;

    // Rails are complementary for a good word
    assign rail_low = ^word[15:0];
    assign rail_high = ~(^word[31:16]);
    assign error = ~(rail_low ^ rail_high);

endmodule
