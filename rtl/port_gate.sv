// ============================================================================
// port_gate.sv    SRAM port clock gate
// ============================================================================
// Built like a regional gate, from kit cells sized for one SRAM clock pin.
// The latch is open while the region's clock is low and takes the port's
// chip select through an inverter cell, so synthesis leaves the unit's own
// logic as it was. The NAND and the clock inverter are the last two stages
// of the port's clock branch.

module port_gate (
    input  logic clk,
    input  logic chip_select_n,
    output logic gated_clk
);

    logic latch_d;
    logic latch_q;
    logic gated_clk_n;

    sky130_fd_sc_hd__inv_1 u_enable (
        .A (chip_select_n),
        .Y (latch_d)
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
