// ============================================================================
// clock_gate.sv    Regional clock gate with scan test enable
// ============================================================================
// The gate is built from kit cells: a latch that is open while the clock is
// low holds the enable, a NAND passes the clock while the latch holds a one,
// and a clock inverter restores the polarity and drives the region's trunk.
// The NAND is faster than an integrated gate cell, and the inverter after it
// is the first stage of the trunk, so that no buffer stands on the clock
// path. The test enable opens the gate in scan shift.

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic latch_d;
    logic latch_q;
    logic gated_clk_n;

    sky130_fd_sc_hd__or2_2 u_enable (
        .A (enable),
        .B (test_enable),
        .X (latch_d)
    );

    sky130_fd_sc_hd__dlxtn_1 u_latch (
        .D      (latch_d),
        .GATE_N (clk),
        .Q      (latch_q)
    );

    sky130_fd_sc_hd__nand2_8 u_nand (
        .A (clk),
        .B (latch_q),
        .Y (gated_clk_n)
    );

    sky130_fd_sc_hd__clkinv_16 u_cell (
        .A (gated_clk_n),
        .Y (gated_clk)
    );

endmodule
