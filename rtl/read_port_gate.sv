// ============================================================================
// read_port_gate.sv    SRAM read port clock gate
// ============================================================================
// A port gate that also passes every edge at which the other port writes.
// The macro drives a read word line while its clock is low and its select
// of the last edge is on, so a read port whose clock stopped after a read
// would hold that row against the other port's writes. At each write edge
// the read port registers its select again and releases the row.

module read_port_gate (
    input  logic clk,
    input  logic chip_select_n,
    input  logic other_select_n,
    input  logic other_write_n,
    output logic gated_clk
);

    logic latch_d;
    logic latch_q;
    logic gated_clk_n;

    sky130_fd_sc_hd__o21ai_1 u_enable (
        .A1 (other_select_n),
        .A2 (other_write_n),
        .B1 (chip_select_n),
        .Y  (latch_d)
    );

    sky130_fd_sc_hd__dlxtn_1 u_latch (
        .D      (latch_d),
        .GATE_N (clk),
        .Q      (latch_q)
    );

    sky130_fd_sc_hd__nand2_2 u_nand (
        .A (clk),
        .B (latch_q),
        .Y (gated_clk_n)
    );

    sky130_fd_sc_hd__clkinv_4 u_cell (
        .A (gated_clk_n),
        .Y (gated_clk)
    );

endmodule
