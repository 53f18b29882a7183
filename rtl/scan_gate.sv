// ============================================================================
// scan_gate.sv    Scan outputs held low outside test mode
// ============================================================================

module scan_gate #(
    parameter int WIDTH = 16
) (
    input  logic             test_mode,
    input  logic [WIDTH-1:0] chain_out,
    output logic [WIDTH-1:0] scan_out
);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        sky130_fd_sc_hd__and2_2 u_cell (
            .A (test_mode),
            .B (chain_out[bit_index]),
            .X (scan_out[bit_index])
        );
    end

endmodule
