// ============================================================================
// sram_1k.sv    256 x 32 dual-port SRAM, port 0 read/write, port 1 read
// ============================================================================

module sram_1k (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        port0_enable,
    input  logic        port0_write,
    input  logic [7:0]  port0_addr,
    input  logic [31:0] port0_wdata,
    output logic [31:0] port0_rdata,
    input  logic        port1_enable,
    input  logic [7:0]  port1_addr,
    output logic [31:0] port1_rdata
);

    logic chip_select0_n;
    logic chip_select1_n;
    logic write0_n;
    logic clk0;
    logic clk1;

    // Chip selects are held off during scan shift
    assign chip_select0_n = ~port0_enable | scan_en;
    assign chip_select1_n = ~port1_enable | scan_en;
    assign write0_n = ~port0_write;

    // Each port is clocked at the edges that select it, and the read port
    // also at every write of port 0
    port_gate u_gate0 (
        .clk           (clk),
        .chip_select_n (chip_select0_n),
        .gated_clk     (clk0)
    );

    read_port_gate u_gate1 (
        .clk            (clk),
        .chip_select_n  (chip_select1_n),
        .other_select_n (chip_select0_n),
        .other_write_n  (write0_n),
        .gated_clk      (clk1)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk0),
        .csb0   (chip_select0_n),
        .web0   (write0_n),
        .wmask0 (4'hf),
        .addr0  (port0_addr),
        .din0   (port0_wdata),
        .dout0  (port0_rdata),
        .clk1   (clk1),
        .csb1   (chip_select1_n),
        .addr1  (port1_addr),
        .dout1  (port1_rdata)
    );

endmodule
