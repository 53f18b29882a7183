// ============================================================================
// intake.sv    Sample capture and half-symbol integrators
// ============================================================================

module intake (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] smp_data,
    input  logic [2:0]  smp_element,
    input  logic        smp_window,
    input  logic        smp_half,
    input  logic        win_start,
    input  logic [2:0]  cfg_shift,
    input  logic [9:0]  cfg_period,
    output logic [8:0]  hs_stored,
    output logic        win_flushed,
    output logic        hs_overflow,
    output logic        intake_busy,
    output logic        wr_en,
    output logic [2:0]  wr_element,
    output logic [7:0]  wr_hs,
    output logic [29:0] wr_data
);

    // ========================================================================
    // Saturating integrator step and output rounding
    // ========================================================================

    function automatic logic [21:0] integrate(
        input logic [21:0] base,
        input logic [11:0] sample,
        input logic        negate
    );
        logic [22:0] addend;
        logic [22:0] sum;
        addend = {{11{sample[11]}}, sample} ^ {23{negate}};
        sum = {base[21], base} + addend + {22'd0, negate};
        if (sum[22] != sum[21]) begin
            integrate = sum[22] ? 22'h200000 : 22'h1fffff;
        end else begin
            integrate = sum[21:0];
        end
    endfunction

    function automatic logic [14:0] limit(
        input logic signed [22:0] value,
        input logic [2:0]         shift
    );
        logic signed [22:0] shifted;
        shifted = value >>> shift;
        if (shifted[22:14] == {9{shifted[22]}}) begin
            limit = shifted[14:0];
        end else begin
            limit = shifted[22] ? 15'h4000 : 15'h3fff;
        end
    endfunction

    // ========================================================================
    // Sample port registers
    // ========================================================================

    // Inputs arrive late in the cycle, so they go straight into registers
    logic        window_q;
    logic        half_q;
    logic [2:0]  element_q;
    logic [23:0] sample_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_q <= 1'b0;
            half_q <= 1'b0;
            element_q <= 3'd0;
        end else begin
            window_q <= smp_window;
            half_q <= smp_half;
            element_q <= smp_element;
        end
    end

    always_ff @(posedge clk) begin
        sample_q <= smp_data;
    end

    // ========================================================================
    // Slot control
    // ========================================================================

    // After the window closes, the last round is padded with zero samples
    // and one more round of zero slots writes out the last half-symbol.
    logic       open_q;
    logic       tail_q;
    logic       flush_round_q;
    logic [2:0] next_element_q;

    logic       close;
    logic       sample_slot;
    logic       tail;
    logic       slot_valid;
    logic [2:0] slot_element;
    logic       round_start;
    logic       hs_start;
    logic       flush_start;
    logic       flush_round;
    logic       flush_end;

    assign close = open_q & ~window_q;
    assign sample_slot = win_start | (open_q & window_q);
    assign tail = close | tail_q;
    assign slot_valid = sample_slot | tail;
    assign slot_element = sample_slot ? element_q : next_element_q;
    assign round_start = win_start | (slot_valid & (slot_element == 3'd0));
    assign hs_start = win_start | (sample_slot & round_start & half_q);
    assign flush_start = tail & round_start;
    assign flush_round = flush_start | flush_round_q;
    assign flush_end = tail & flush_round & (slot_element == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q <= 1'b0;
            tail_q <= 1'b0;
            flush_round_q <= 1'b0;
            next_element_q <= 3'd0;
        end else begin
            if (win_start) begin
                open_q <= 1'b1;
            end else if (close) begin
                open_q <= 1'b0;
            end

            if (win_start || flush_end) begin
                tail_q <= 1'b0;
            end else if (close) begin
                tail_q <= 1'b1;
            end

            if (win_start || flush_end) begin
                flush_round_q <= 1'b0;
            end else if (flush_start) begin
                flush_round_q <= 1'b1;
            end

            if (slot_valid) begin
                next_element_q <= slot_element + 3'd1;
            end
        end
    end

    // ========================================================================
    // Round state
    // ========================================================================

    logic       fresh_q;
    logic       sign_q;
    logic       emit_q;
    logic [7:0] emit_hs_q;
    logic [8:0] hs_q;
    logic [9:0] phase_q;
    logic       wrap_q;

    logic       slot_fresh;
    logic       slot_sign;
    logic       slot_emit;
    logic [7:0] slot_hs;

    // Flags of the slot: new values on a round start, else the round's own
    always_comb begin
        slot_fresh = fresh_q;
        slot_sign = sign_q;
        slot_emit = emit_q;
        slot_hs = emit_hs_q;
        if (hs_start) begin
            slot_fresh = 1'b1;
            slot_sign = 1'b0;
            slot_emit = ~win_start & ~hs_q[8];
            slot_hs = hs_q[7:0];
        end else if (flush_start) begin
            slot_fresh = 1'b1;
            slot_sign = 1'b0;
            slot_emit = ~hs_q[8];
            slot_hs = hs_q[7:0];
        end else if (round_start) begin
            slot_fresh = 1'b0;
            slot_sign = sign_q ^ wrap_q;
            slot_emit = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh_q <= 1'b0;
            sign_q <= 1'b0;
            emit_q <= 1'b0;
            emit_hs_q <= 8'd0;
            hs_q <= 9'd0;
            phase_q <= 10'd0;
            wrap_q <= 1'b0;
            hs_overflow <= 1'b0;
        end else begin
            if (slot_valid) begin
                fresh_q <= slot_fresh;
                sign_q <= slot_sign;
                emit_q <= slot_emit;
                emit_hs_q <= slot_hs;
            end

            if (win_start) begin
                hs_q <= 9'd0;
            end else if (hs_start) begin
                hs_q <= hs_q + {8'd0, ~hs_q[8]};
            end

            if (hs_start || flush_start) begin
                phase_q <= 10'd0;
            end else if (round_start) begin
                phase_q <= wrap_q ? 10'd0 : phase_q + 10'd1;
            end

            // Sign change is decided a round ahead, off the round start path
            wrap_q <= (cfg_period != 10'd0) && (phase_q + 10'd1 == cfg_period);

            hs_overflow <= hs_start & ~win_start & (hs_q[8] | (hs_q[7:0] == 8'hff));
        end
    end

    // ========================================================================
    // Integrators
    // ========================================================================

    logic        s1_valid;
    logic        s1_emit;
    logic        s1_last;
    logic        s1_fresh;
    logic        s1_sign;
    logic [2:0]  s1_element;
    logic [7:0]  s1_hs;
    logic [11:0] s1_i;
    logic [11:0] s1_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_emit <= 1'b0;
            s1_last <= 1'b0;
            s1_element <= 3'd0;
            s1_hs <= 8'd0;
        end else begin
            s1_valid <= slot_valid;
            s1_emit <= slot_valid & slot_emit;
            s1_last <= flush_end;
            s1_element <= slot_element;
            s1_hs <= slot_hs;
        end
    end

    always_ff @(posedge clk) begin
        s1_fresh <= slot_fresh;
        s1_sign <= slot_sign;
        s1_i <= sample_slot ? sample_q[23:12] : 12'd0;
        s1_q <= sample_slot ? sample_q[11:0] : 12'd0;
    end

    // Eight accumulators in a ring that turns once a slot, so the head
    // always belongs to the element in stage 1.
    logic [21:0] ring_i [8];
    logic [21:0] ring_q [8];
    logic [21:0] base_i;
    logic [21:0] base_q;

    assign base_i = s1_fresh ? 22'd0 : ring_i[0];
    assign base_q = s1_fresh ? 22'd0 : ring_q[0];

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            for (int k = 0; k < 7; k++) begin
                ring_i[k] <= ring_i[k + 1];
                ring_q[k] <= ring_q[k + 1];
            end
            ring_i[7] <= integrate(base_i, s1_i, s1_sign);
            ring_q[7] <= integrate(base_q, s1_q, s1_sign);
        end
    end

    // ========================================================================
    // Rounding
    // ========================================================================

    logic [6:0]  round_half;
    logic        r1_valid;
    logic        r1_last;
    logic [2:0]  r1_element;
    logic [7:0]  r1_hs;
    logic [22:0] r1_i;
    logic [22:0] r1_q;

    assign round_half = (cfg_shift == 3'd0) ? 7'd0 : 7'd1 << (cfg_shift - 3'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r1_valid <= 1'b0;
            r1_last <= 1'b0;
            r1_element <= 3'd0;
            r1_hs <= 8'd0;
        end else begin
            r1_valid <= s1_emit;
            r1_last <= s1_last;
            r1_element <= s1_element;
            r1_hs <= s1_hs;
        end
    end

    always_ff @(posedge clk) begin
        r1_i <= {ring_i[0][21], ring_i[0]} + {16'd0, round_half};
        r1_q <= {ring_q[0][21], ring_q[0]} + {16'd0, round_half};
    end

    // ========================================================================
    // Buffer writes and status
    // ========================================================================

    logic wr_last;
    logic flushed_q;
    logic busy_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            wr_element <= 3'd0;
            wr_hs <= 8'd0;
            wr_last <= 1'b0;
            win_flushed <= 1'b0;
            flushed_q <= 1'b0;
            busy_q <= 1'b0;
            hs_stored <= 9'd0;
        end else begin
            wr_en <= r1_valid;
            wr_element <= r1_element;
            wr_hs <= r1_hs;
            wr_last <= r1_last;
            win_flushed <= wr_last;
            flushed_q <= win_flushed;

            if (win_start) begin
                busy_q <= 1'b1;
            end else if (flushed_q) begin
                busy_q <= 1'b0;
            end

            if (win_start) begin
                hs_stored <= 9'd0;
            end else if (wr_en && wr_element == 3'd7) begin
                hs_stored <= hs_stored + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        wr_data <= {limit(r1_i, cfg_shift), limit(r1_q, cfg_shift)};
    end

    assign intake_busy = win_start | busy_q;

endmodule
