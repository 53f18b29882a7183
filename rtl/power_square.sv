// ============================================================================
// power_square.sv    Beam power from its I and Q sums
// ============================================================================

module power_square (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic               in_tag,
    input  logic signed [17:0] in_i,
    input  logic signed [17:0] in_q,
    output logic               power_valid,
    output logic               power_tag,
    output logic [35:0]        power
);

    // ------------------------------------------------------------------------
    // Partial squares
    // ------------------------------------------------------------------------

    // x = 512 h + l with h signed and l unsigned, so
    // x^2 = h^2 * 2^18 + h*l * 2^10 + l^2
    logic signed [8:0]  high_i;
    logic signed [9:0]  low_i;
    logic signed [8:0]  high_q;
    logic signed [9:0]  low_q;

    assign high_i = in_i[17:9];
    assign low_i = $signed({1'b0, in_i[8:0]});
    assign high_q = in_q[17:9];
    assign low_q = $signed({1'b0, in_q[8:0]});

    logic               part_valid;
    logic               part_tag;
    logic [16:0]        hh_i;
    logic signed [18:0] hl_i;
    logic [17:0]        ll_i;
    logic [16:0]        hh_q;
    logic signed [18:0] hl_q;
    logic [17:0]        ll_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        part_tag <= in_tag;
        hh_i <= 17'(high_i * high_i);
        hl_i <= high_i * low_i;
        ll_i <= 18'(low_i * low_i);
        hh_q <= 17'(high_q * high_q);
        hl_q <= high_q * low_q;
        ll_q <= 18'(low_q * low_q);
    end

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------

    logic               square_valid;
    logic               square_tag;
    logic [35:0]        square_i;
    logic [35:0]        square_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= part_valid;
        end
    end

    always_ff @(posedge clk) begin
        square_tag <= part_tag;
        square_i <= {hh_i, 18'd0} + (36'(hl_i) << 10) + 36'(ll_i);
        square_q <= {hh_q, 18'd0} + (36'(hl_q) << 10) + 36'(ll_q);
    end

    // ------------------------------------------------------------------------
    // Power
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
        end else begin
            power_valid <= square_valid;
        end
    end

    always_ff @(posedge clk) begin
        power_tag <= square_tag;
        power <= square_i + square_q;
    end

endmodule
