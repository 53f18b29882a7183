// ============================================================================
// correlator.sv    Reply buffer reads and +/-1 correlation per element
// ============================================================================

module correlator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         corr_start,
    input  logic [7:0]   job_h,
    input  logic         level,
    output logic         level_next,
    output logic         rd_en,
    output logic [8:0]   rd_addr,
    input  logic         rd_valid,
    input  logic [119:0] rd_data,
    output logic         y_valid,
    output logic         y_half,
    output logic [2:0]   y_element,
    output logic [15:0]  y_i,
    output logic [15:0]  y_q,
    output logic         corr_done,
    output logic         corr_reading
);

    // ========================================================================
    // Accumulate and round
    // ========================================================================

    // A sum reaches 2^21 only on its last term, where saturating one count
    // short gives the same rounded output.
    function automatic logic [21:0] accumulate(
        input logic [21:0] base,
        input logic [14:0] word,
        input logic        negate
    );
        logic [22:0] addend;
        logic [22:0] sum;
        addend = {{8{word[14]}}, word} ^ {23{negate}};
        sum = {base[21], base} + addend + {22'd0, negate};
        if (sum[22] != sum[21]) begin
            accumulate = sum[22] ? 22'h200000 : 22'h1fffff;
        end else begin
            accumulate = sum[21:0];
        end
    endfunction

    function automatic logic [15:0] round_sum(input logic [21:0] value);
        if (value[21:5] == 17'h0ffff) begin
            round_sum = 16'h7fff;
        end else begin
            round_sum = value[21:6] + {15'd0, value[5]};
        end
    endfunction

    // ========================================================================
    // Buffer reads
    // ========================================================================

    logic [6:0] last_hs;

    assign last_hs = job_h[6:0] - 7'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            rd_addr <= 9'd0;
        end else if (corr_start) begin
            rd_en <= 1'b1;
            rd_addr <= 9'd0;
        end else if (rd_en) begin
            if (rd_addr == {last_hs, 2'b11}) begin
                rd_en <= 1'b0;
            end
            rd_addr <= rd_addr + 9'd1;
        end
    end

    // ========================================================================
    // Beat tracking
    // ========================================================================

    logic       odd_q;
    logic       second_half_q;
    logic [6:0] hs_count_q;
    logic       reading_q;
    logic       fresh;
    logic       beat_last;

    assign fresh = (hs_count_q == 7'd0);
    assign beat_last = rd_valid & odd_q & second_half_q & (hs_count_q == last_hs);
    assign level_next = rd_valid & odd_q;
    assign corr_reading = reading_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_q <= 1'b0;
            second_half_q <= 1'b0;
            hs_count_q <= 7'd0;
            reading_q <= 1'b0;
        end else begin
            if (corr_start) begin
                odd_q <= 1'b0;
                second_half_q <= 1'b0;
                hs_count_q <= 7'd0;
            end else if (rd_valid) begin
                odd_q <= ~odd_q;
                if (odd_q) begin
                    if (hs_count_q == last_hs) begin
                        hs_count_q <= 7'd0;
                        second_half_q <= 1'b1;
                    end else begin
                        hs_count_q <= hs_count_q + 7'd1;
                    end
                end
            end

            if (corr_start) begin
                reading_q <= 1'b1;
            end else if (beat_last) begin
                reading_q <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Accumulators
    // ========================================================================

    // Each bank feeds a pair of accumulators per half that swap on every
    // beat, so the head always holds the element of the next word. For
    // output the sixteen registers shift as one chain, first half first.
    logic [43:0] first_head  [4];
    logic [43:0] first_tail  [4];
    logic [43:0] second_head [4];
    logic [43:0] second_tail [4];
    logic [43:0] base        [4];
    logic [43:0] sum         [4];
    logic        shifting_q;
    logic [3:0]  out_count_q;
    logic        first_enable;
    logic        second_enable;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            if (fresh) begin
                base[b] = 44'd0;
            end else if (second_half_q) begin
                base[b] = second_head[b];
            end else begin
                base[b] = first_head[b];
            end
            sum[b][43:22] = accumulate(base[b][43:22], rd_data[30 * b + 15 +: 15], ~level);
            sum[b][21:0] = accumulate(base[b][21:0], rd_data[30 * b +: 15], ~level);
        end
    end

    assign first_enable = (rd_valid & ~second_half_q) | shifting_q;
    assign second_enable = (rd_valid & second_half_q) | shifting_q;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (first_enable) begin
                first_head[b] <= first_tail[b];
                if (!shifting_q) begin
                    first_tail[b] <= sum[b];
                end else if (b < 3) begin
                    first_tail[b] <= first_head[b + 1];
                end else begin
                    first_tail[b] <= second_head[0];
                end
            end

            // The end of the chain takes the sum, whose value is unused
            if (second_enable) begin
                second_head[b] <= second_tail[b];
                if (shifting_q && b < 3) begin
                    second_tail[b] <= second_head[b + 1];
                end else begin
                    second_tail[b] <= sum[b];
                end
            end
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifting_q <= 1'b0;
            out_count_q <= 4'd0;
            y_valid <= 1'b0;
            y_half <= 1'b0;
            y_element <= 3'd0;
            corr_done <= 1'b0;
        end else begin
            if (beat_last) begin
                shifting_q <= 1'b1;
            end else if (out_count_q == 4'd15) begin
                shifting_q <= 1'b0;
            end

            if (shifting_q) begin
                out_count_q <= out_count_q + 4'd1;
            end

            y_valid <= shifting_q;
            y_half <= out_count_q[3];
            y_element <= out_count_q[2:0];
            corr_done <= y_valid & y_half & (y_element == 3'd7);
        end
    end

    always_ff @(posedge clk) begin
        y_i <= round_sum(first_head[0][43:22]);
        y_q <= round_sum(first_head[0][21:0]);
    end

endmodule
