// ============================================================================
// range_unit.sv    Range from phase step and channel step
// ============================================================================

module range_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        range_start,
    input  logic [15:0] range_dphi,
    input  logic [5:0]  range_dc,
    output logic        range_done,
    output logic [14:0] range_cm
);

    // ------------------------------------------------------------------------
    // Constant multiply, dphi x 30000
    // ------------------------------------------------------------------------

    // 30000 is split as 117 x 256 + 3 x 16. The four low bits of dphi x 3 land
    // below bit 8, where the other term is zero, so they are not kept.
    logic [17:0] triple;
    logic [22:0] product_high;
    logic [13:0] product_low;
    logic [5:0]  divisor;
    logic [22:0] product_upper;
    logic        product_valid;

    assign triple = range_dphi * 2'd3;

    always_ff @(posedge clk) begin
        if (range_start) begin
            product_high <= range_dphi * 7'd117;
            product_low <= triple[17:4];
            divisor <= range_dc;
        end
    end

    // dphi x 30000 / 256
    assign product_upper = product_high + {9'h000, product_low};

    // ------------------------------------------------------------------------
    // Restoring divider, one quotient bit a cycle
    // ------------------------------------------------------------------------

    // floor(floor(P / d) / 65536) equals floor(floor(P / 65536) / d), so only
    // the top 15 product bits are divided.
    logic [14:0] quotient;
    logic [5:0]  remainder;
    logic [6:0]  trial;
    logic [6:0]  difference;
    logic        fits;
    logic        busy;
    logic [3:0]  step;

    assign trial = {remainder, quotient[14]};
    assign difference = trial - {1'b0, divisor};
    assign fits = ~difference[6];

    always_ff @(posedge clk) begin
        if (product_valid) begin
            quotient <= product_upper[22:8];
            remainder <= 6'd0;
        end else if (busy) begin
            quotient <= {quotient[13:0], fits};
            remainder <= fits ? difference[5:0] : trial[5:0];
        end
    end

    // Control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            busy <= 1'b0;
            step <= 4'd0;
            range_done <= 1'b0;
        end else begin
            product_valid <= range_start;
            range_done <= busy && step == 4'd14;
            if (product_valid) begin
                busy <= 1'b1;
                step <= 4'd0;
            end else if (busy) begin
                busy <= step != 4'd14;
                step <= step + 4'd1;
            end
        end
    end

    assign range_cm = quotient;

endmodule
