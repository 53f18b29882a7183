// ============================================================================
// scan_shift_tb.sv    Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS     = 16;
    localparam int MAX_CYCLES = 4096;
    localparam int SAMPLES    = 64;

    // ========================================================================
    // Block in shift mode
    // ========================================================================

    logic              clk_scan = 1'b0;
    logic [CHAINS-1:0] scan_in  = '0;
    logic [CHAINS-1:0] scan_out;

    aosta_tle dut (
        .clk_smp        (1'b0),
        .rst_smp_n      (1'b1),
        .smp_data       (24'd0),
        .smp_element    (3'd0),
        .smp_window     (1'b0),
        .smp_half       (1'b0),
        .smp_tag        (4'd0),
        .smp_ready      (),
        .dec_valid      (1'b0),
        .dec_ready      (),
        .dec_bit        (1'b0),
        .dec_last       (1'b0),
        .dec_error      (1'b0),
        .dec_channel    (6'd0),
        .dec_tag        (4'd0),
        .clk_host       (1'b0),
        .rst_host_n     (1'b1),
        .rpt_valid      (),
        .rpt_ready      (1'b0),
        .rpt_data       (),
        .rpt_last       (),
        .clk_ring       (1'b0),
        .rst_ring_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_start  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_start (),
        .ring_out_data  (),
        .clk_scan       (clk_scan),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #20 clk_scan = ~clk_scan;

    // ========================================================================
    // Shift
    // ========================================================================

    // Each falling edge first records scan_out and then drives the next
    // scan_in bit, so a chain of n registers returns bit t at sample t + n.
    logic sent [CHAINS][MAX_CYCLES];
    logic seen [CHAINS][MAX_CYCLES];
    int   cycles;

    function automatic int delay_of(int chain);
        for (int delay = 1; delay + SAMPLES <= cycles; delay++) begin
            bit match = 1'b1;
            for (int t = delay; t < cycles && match; t++) begin
                match = (seen[chain][t] === sent[chain][t - delay]);
            end
            if (match) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES || cycles <= SAMPLES) begin
            $display("scan shift: +cycles between %0d and %0d is needed", SAMPLES + 1, MAX_CYCLES);
            $finish;
        end

        for (int t = 0; t < cycles; t++) begin
            @(negedge clk_scan);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][t] = scan_out[chain];
                sent[chain][t] = 1'($urandom);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = sent[chain][t];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d delay %0d", chain, delay_of(chain));
        end
        $display("scan shift done %0d cycles", cycles);
        $finish;
    end

endmodule
