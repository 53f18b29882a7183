// ============================================================================
// four_state_tb.sv    Control outputs known after reset, inputs at rest
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

    localparam realtime RESET_START  = 20.0;
    localparam realtime RESET_LENGTH = 250.0;
    localparam int      CYCLES       = 400;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk_smp    = 1'b0;
    logic clk_host   = 1'b0;
    logic clk_ring   = 1'b0;
    logic rst_smp_n  = 1'b1;
    logic rst_host_n = 1'b1;
    logic rst_ring_n = 1'b1;

    always #6.1035 clk_smp  = ~clk_smp;
    always #8.0    clk_host = ~clk_host;
    always #25.0   clk_ring = ~clk_ring;

    // ========================================================================
    // Block in functional mode
    // ========================================================================

    logic        smp_ready;
    logic        dec_ready;
    logic        rpt_valid;
    logic        rpt_last;
    logic        ring_out_valid;
    logic        ring_out_start;
    logic [15:0] scan_out;

    aosta_tle dut (
        .clk_smp        (clk_smp),
        .rst_smp_n      (rst_smp_n),
        .smp_data       (24'd0),
        .smp_element    (3'd0),
        .smp_window     (1'b0),
        .smp_half       (1'b0),
        .smp_tag        (4'd0),
        .smp_ready      (smp_ready),
        .dec_valid      (1'b0),
        .dec_ready      (dec_ready),
        .dec_bit        (1'b0),
        .dec_last       (1'b0),
        .dec_error      (1'b0),
        .dec_channel    (6'd0),
        .dec_tag        (4'd0),
        .clk_host       (clk_host),
        .rst_host_n     (rst_host_n),
        .rpt_valid      (rpt_valid),
        .rpt_ready      (1'b0),
        .rpt_data       (),
        .rpt_last       (rpt_last),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .ring_in_valid  (1'b0),
        .ring_in_start  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .ring_out_data  (),
        .clk_scan       (1'b0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Output checks
    // ========================================================================

    // Outputs are judged from the end of the shortest legal reset, by which
    // every domain's reset has acted, on the falling edge of their clock.
    localparam int OUTPUTS = 22;

    bit      armed = 1'b0;
    int      samples  [OUTPUTS];
    int      unknown  [OUTPUTS];
    realtime first_bad[OUTPUTS];

    task automatic judge(int index, logic value);
        samples[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] == 0) begin
                first_bad[index] = $realtime;
            end
            unknown[index]++;
        end
    endtask

    always @(negedge clk_smp) begin
        if (armed) begin
            judge(0, smp_ready);
            judge(1, dec_ready);
            for (int bit_index = 0; bit_index < 16; bit_index++) begin
                judge(6 + bit_index, scan_out[bit_index]);
            end
        end
    end

    always @(negedge clk_host) begin
        if (armed) begin
            judge(2, rpt_valid);
            judge(3, rpt_last);
        end
    end

    always @(negedge clk_ring) begin
        if (armed) begin
            judge(4, ring_out_valid);
            judge(5, ring_out_start);
        end
    end

    function automatic string name_of(int index);
        case (index)
            0:       return "smp_ready";
            1:       return "dec_ready";
            2:       return "rpt_valid";
            3:       return "rpt_last";
            4:       return "ring_out_valid";
            5:       return "ring_out_start";
            default: return $sformatf("scan_out[%0d]", index - 6);
        endcase
    endfunction

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        #(RESET_START);
        rst_smp_n  = 1'b0;
        rst_host_n = 1'b0;
        rst_ring_n = 1'b0;
        #(RESET_LENGTH);
        armed      = 1'b1;
        rst_smp_n  = 1'b1;
        rst_host_n = 1'b1;
        rst_ring_n = 1'b1;

        repeat (CYCLES) @(posedge clk_smp);

        for (int index = 0; index < OUTPUTS; index++) begin
            $display("output %s samples %0d unknown %0d first %0.1f", name_of(index), samples[index],
                     unknown[index], unknown[index] ? first_bad[index] : 0.0);
        end
        $display("four-state done at %0.1f ns", $realtime);
        $finish;
    end

endmodule
