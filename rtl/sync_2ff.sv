// ============================================================================
// sync_2ff.sv    Two-stage synchronizer, one stage pair per bit
// ============================================================================

module sync_2ff #(
    parameter int WIDTH      = 1,
    parameter bit SYNC_CLEAR = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    // With SYNC_CLEAR, rst_n is a registered reset copy and clears both
    // stages at a clock edge, so that q never changes between edges
    if (SYNC_CLEAR) begin : g_sync_clear
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage1 <= '0;
                stage2 <= '0;
            end else begin
                stage1 <= d;
                stage2 <= stage1;
            end
        end
    end else begin : g_async_clear
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage1 <= '0;
                stage2 <= '0;
            end else begin
                stage1 <= d;
                stage2 <= stage1;
            end
        end
    end

    assign q = stage2;

endmodule
