// ============================================================================
// mac_lane.sv    Complex multiply-accumulate lane
// ============================================================================

module mac_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               op_valid,
    input  logic               op_first,
    input  logic               op_last,
    input  logic               op_round,
    input  logic signed [15:0] a_i,
    input  logic signed [15:0] a_q,
    input  logic signed [15:0] b_i,
    input  logic signed [16:0] b_q,
    output logic               sum_valid,
    output logic signed [35:0] sum_i,
    output logic signed [35:0] sum_q
);

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    logic               operand_valid;
    logic               operand_first;
    logic               operand_last;
    logic               operand_round;
    logic signed [15:0] operand_a_i;
    logic signed [15:0] operand_a_q;
    logic signed [15:0] operand_b_i;
    logic signed [16:0] operand_b_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= op_valid;
        end
    end

    always_ff @(posedge clk) begin
        operand_first <= op_first;
        operand_last <= op_last;
        operand_round <= op_round;
        operand_a_i <= a_i;
        operand_a_q <= a_q;
        operand_b_i <= b_i;
        operand_b_q <= b_q;
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each real product is split at bit 8 of its b operand, the low byte
    // unsigned and the high part signed, and the halves are summed in the
    // next stage so that no multiplier spans a whole cycle.
    logic signed [8:0]  b_i_low;
    logic signed [7:0]  b_i_high;
    logic signed [8:0]  b_q_low;
    logic signed [8:0]  b_q_high;

    assign b_i_low = $signed({1'b0, operand_b_i[7:0]});
    assign b_i_high = operand_b_i[15:8];
    assign b_q_low = $signed({1'b0, operand_b_q[7:0]});
    assign b_q_high = operand_b_q[16:8];

    logic               product_valid;
    logic               product_first;
    logic               product_last;
    logic               product_round;
    logic signed [24:0] ii_low;
    logic signed [23:0] ii_high;
    logic signed [24:0] qq_low;
    logic signed [24:0] qq_high;
    logic signed [24:0] iq_low;
    logic signed [24:0] iq_high;
    logic signed [24:0] qi_low;
    logic signed [23:0] qi_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_first <= operand_first;
        product_last <= operand_last;
        product_round <= operand_round;
        ii_low <= operand_a_i * b_i_low;
        ii_high <= operand_a_i * b_i_high;
        qq_low <= operand_a_q * b_q_low;
        qq_high <= operand_a_q * b_q_high;
        iq_low <= operand_a_i * b_q_low;
        iq_high <= operand_a_i * b_q_high;
        qi_low <= operand_a_q * b_i_low;
        qi_high <= operand_a_q * b_i_high;
    end

    // ------------------------------------------------------------------------
    // Complex product
    // ------------------------------------------------------------------------

    logic               term_valid;
    logic               term_first;
    logic               term_last;
    logic               term_round;
    logic signed [32:0] term_i;
    logic signed [32:0] term_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        term_first <= product_first;
        term_last <= product_last;
        term_round <= product_round;
        term_i <= (33'(ii_high) <<< 8) + 33'(ii_low) - (33'(qq_high) <<< 8) - 33'(qq_low);
        term_q <= (33'(iq_high) <<< 8) + 33'(iq_low) + (33'(qi_high) <<< 8) + 33'(qi_low);
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    // A rounded sum starts from half of 2^14, so the later shift by 14 rounds
    logic signed [35:0] start;

    assign start = term_round ? 36'sd8192 : 36'sd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= term_valid & term_last;
        end
    end

    always_ff @(posedge clk) begin
        if (term_valid) begin
            sum_i <= (term_first ? start : sum_i) + 36'(term_i);
            sum_q <= (term_first ? start : sum_q) + 36'(term_q);
        end
    end

endmodule
