// ============================================================================
// kit_cells.sv    Kit cells of the clock paths, for proofs
// ============================================================================

module sky130_fd_sc_hd__or2_2 (
    input  logic A,
    input  logic B,
    output logic X
);
    assign X = A | B;
endmodule

module sky130_fd_sc_hd__dlxtn_1 (
    input  logic D,
    input  logic GATE_N,
    output logic Q
);
    always_latch begin
        if (!GATE_N) begin
            Q = D;
        end
    end
endmodule

module sky130_fd_sc_hd__nand2_8 (
    input  logic A,
    input  logic B,
    output logic Y
);
    assign Y = ~(A & B);
endmodule

module sky130_fd_sc_hd__clkinv_16 (
    input  logic A,
    output logic Y
);
    assign Y = ~A;
endmodule

module sky130_fd_sc_hd__mux2_4 (
    input  logic A0,
    input  logic A1,
    input  logic S,
    output logic X
);
    assign X = S ? A1 : A0;
endmodule
