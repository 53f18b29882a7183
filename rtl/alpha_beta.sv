// ============================================================================
// alpha_beta.sv    Fixed-gain alpha-beta update, four-cycle pipeline
// ============================================================================

module alpha_beta (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        range_select,
    input  logic [19:0] x,
    input  logic [15:0] v,
    input  logic [15:0] z,
    input  logic [7:0]  alpha,
    input  logic [7:0]  beta,
    output logic        done,
    output logic [19:0] x_next,
    output logic [15:0] v_next
);

    // The inputs are held from start until done, and one update runs at a time,
    // so the stage registers carry no copy of x, v or the selection.

    logic signed [21:0] x_wide;
    logic signed [21:0] v_wide;
    logic signed [21:0] z_wide;

    assign x_wide = {2'b00, x};
    assign v_wide = {{6{v[15]}}, v};
    assign z_wide = {2'b00, z, 4'h0};

    // ------------------------------------------------------------------------
    // Prediction and error
    // ------------------------------------------------------------------------

    logic signed [21:0] predicted;
    logic signed [21:0] error;
    logic               error_valid;

    always_ff @(posedge clk) begin
        if (start) begin
            predicted <= x_wide + v_wide;
            error <= z_wide - x_wide - v_wide;
        end
    end

    // ------------------------------------------------------------------------
    // Gain products, two stages
    // ------------------------------------------------------------------------

    // Each gain is split into nibbles, and the error times a nibble is below
    // 2^25 in magnitude. The low product is kept without its four low bits,
    // because floor((16 h + l) / 256) = floor((h + floor(l / 16)) / 16).
    logic signed [4:0]  alpha_low_factor;
    logic signed [4:0]  alpha_high_factor;
    logic signed [4:0]  beta_low_factor;
    logic signed [4:0]  beta_high_factor;
    logic signed [25:0] alpha_low_product;
    logic signed [25:0] alpha_high_product;
    logic signed [25:0] beta_low_product;
    logic signed [25:0] beta_high_product;
    logic signed [21:0] alpha_low;
    logic signed [25:0] alpha_high;
    logic signed [21:0] beta_low;
    logic signed [25:0] beta_high;
    logic               partial_valid;

    assign alpha_low_factor = {1'b0, alpha[3:0]};
    assign alpha_high_factor = {1'b0, alpha[7:4]};
    assign beta_low_factor = {1'b0, beta[3:0]};
    assign beta_high_factor = {1'b0, beta[7:4]};
    assign alpha_low_product = error * alpha_low_factor;
    assign alpha_high_product = error * alpha_high_factor;
    assign beta_low_product = error * beta_low_factor;
    assign beta_high_product = error * beta_high_factor;

    always_ff @(posedge clk) begin
        if (error_valid) begin
            alpha_low <= alpha_low_product[25:4];
            alpha_high <= alpha_high_product;
            beta_low <= beta_low_product[25:4];
            beta_high <= beta_high_product;
        end
    end

    logic signed [25:0] alpha_sum;
    logic signed [25:0] beta_sum;
    logic signed [21:0] alpha_step;
    logic signed [21:0] beta_step;

    assign alpha_sum = alpha_high + {{4{alpha_low[21]}}, alpha_low};
    assign beta_sum = beta_high + {{4{beta_low[21]}}, beta_low};

    always_ff @(posedge clk) begin
        if (partial_valid) begin
            alpha_step <= alpha_sum[25:4];
            beta_step <= beta_sum[25:4];
        end
    end

    // ------------------------------------------------------------------------
    // Correction and limits
    // ------------------------------------------------------------------------

    logic signed [22:0] x_sum;
    logic signed [22:0] v_sum;
    logic               x_negative;
    logic               x_over;
    logic               v_over;
    logic               v_under;
    logic [19:0]        x_limit;

    assign x_sum = {predicted[21], predicted} + {alpha_step[21], alpha_step};
    assign v_sum = {{7{v[15]}}, v} + {beta_step[21], beta_step};

    assign x_negative = x_sum[22];
    assign x_over = range_select ? |x_sum[21:20] : |x_sum[21:18];
    assign x_limit = range_select ? 20'hFFFFF : 20'h3FFFF;
    assign v_over = ~v_sum[22] & |v_sum[21:15];
    assign v_under = v_sum[22] & ~&v_sum[21:15];

    always_comb begin
        if (x_negative) begin
            x_next = 20'h00000;
        end else if (x_over) begin
            x_next = x_limit;
        end else begin
            x_next = x_sum[19:0];
        end
    end

    always_comb begin
        if (v_over) begin
            v_next = 16'h7FFF;
        end else if (v_under) begin
            v_next = 16'h8000;
        end else begin
            v_next = v_sum[15:0];
        end
    end

    // Stage valids
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            partial_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            error_valid <= start;
            partial_valid <= error_valid;
            done <= partial_valid;
        end
    end

endmodule
