// ============================================================================
// peak_search.sv    Running power peak and parabolic interpolation
// ============================================================================

module peak_search (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               power_valid,
    input  logic [35:0]        power,
    input  logic signed [17:0] beam_i,
    input  logic signed [17:0] beam_q,
    output logic               peak_found,
    output logic signed [17:0] peak_i,
    output logic signed [17:0] peak_q,
    output logic               theta_valid,
    output logic [15:0]        theta
);

    // ------------------------------------------------------------------------
    // Running peak
    // ------------------------------------------------------------------------

    // Powers arrive in angle order. The right neighbour is taken from the
    // angle after each new peak, because a later angle can still replace the
    // peak after its own left neighbour has gone by.
    logic [5:0]  angle;
    logic        right_pending;
    logic        better;
    logic [5:0]  best_angle;
    logic [35:0] best_power;
    logic [35:0] left_power;
    logic [35:0] right_power;
    logic [35:0] previous_power;

    assign better = (angle == 6'd0) || (power > best_power);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle <= 6'd0;
            right_pending <= 1'b0;
            peak_found <= 1'b0;
        end else begin
            peak_found <= power_valid && (angle == 6'd63);
            if (power_valid) begin
                angle <= angle + 6'd1;
                right_pending <= better;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (power_valid) begin
            previous_power <= power;
            if (better) begin
                best_angle <= angle;
                best_power <= power;
                left_power <= previous_power;
                peak_i <= beam_i;
                peak_q <= beam_q;
            end else if (right_pending) begin
                right_power <= power;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Interpolation terms
    // ------------------------------------------------------------------------

    // With h = 2 Pc - Pl - Pr, f = floor(|Pr - Pl| * 256 / 2h), and
    // |Pr - Pl| <= h, so eight quotient bits are enough
    logic        setup;
    logic [36:0] rising;
    logic [36:0] falling;
    logic [36:0] side_sum;
    logic [35:0] side_difference;
    logic        negative;
    logic        edge_angle;
    logic [37:0] divisor;
    logic [36:0] remainder;

    // Both differences are formed so that the magnitude needs no negation
    assign rising = {1'b0, right_power} - {1'b0, left_power};
    assign falling = {1'b0, left_power} - {1'b0, right_power};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup <= 1'b0;
        end else begin
            setup <= peak_found;
        end
    end

    always_ff @(posedge clk) begin
        if (peak_found) begin
            side_sum <= {1'b0, left_power} + {1'b0, right_power};
            side_difference <= rising[36] ? falling[35:0] : rising[35:0];
            negative <= rising[36];
            edge_angle <= (best_angle == 6'd0) || (best_angle == 6'd63);
        end
    end

    // ------------------------------------------------------------------------
    // Restoring divider
    // ------------------------------------------------------------------------

    logic        dividing;
    logic [2:0]  step;
    logic        finish;
    logic [7:0]  quotient;
    logic [38:0] trial;

    assign trial = {1'b0, remainder, 1'b0} - {1'b0, divisor};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dividing <= 1'b0;
            step <= 3'd0;
            finish <= 1'b0;
        end else begin
            finish <= dividing && (step == 3'd7);
            if (setup) begin
                dividing <= 1'b1;
            end else if (step == 3'd7) begin
                dividing <= 1'b0;
            end
            if (dividing) begin
                step <= step + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (setup) begin
            divisor <= {best_power, 2'b00} - {side_sum, 1'b0};
            remainder <= {1'b0, side_difference};
            quotient <= 8'd0;
        end else if (dividing) begin
            quotient <= {quotient[6:0], ~trial[38]};
            if (trial[38]) begin
                remainder <= {remainder[35:0], 1'b0};
            end else begin
                remainder <= trial[36:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Measured angle
    // ------------------------------------------------------------------------

    logic signed [8:0] offset;

    always_comb begin
        if (edge_angle || (divisor == 38'd0)) begin
            offset = 9'sd0;
        end else if (negative) begin
            offset = -$signed({1'b0, quotient});
        end else begin
            offset = $signed({1'b0, quotient});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta_valid <= 1'b0;
            theta <= 16'd0;
        end else begin
            theta_valid <= finish;
            if (finish) begin
                theta <= {2'b00, best_angle, 8'd0} + 16'(offset);
            end
        end
    end

endmodule
