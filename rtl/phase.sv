// ============================================================================
// phase.sv    Iterative vectoring CORDIC, 16-bit phase
// ============================================================================

module phase (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ph_start,
    input  logic [23:0] ph_x,
    input  logic [23:0] ph_y,
    output logic        ph_done,
    output logic [15:0] ph_z
);

    // ------------------------------------------------------------------------
    // Arctangent table
    // ------------------------------------------------------------------------

    logic [3:0]  iteration;
    logic [13:0] arctangent;

    always_comb begin
        case (iteration)
            4'd0:    arctangent = 14'd8192;
            4'd1:    arctangent = 14'd4836;
            4'd2:    arctangent = 14'd2555;
            4'd3:    arctangent = 14'd1297;
            4'd4:    arctangent = 14'd651;
            4'd5:    arctangent = 14'd326;
            4'd6:    arctangent = 14'd163;
            4'd7:    arctangent = 14'd81;
            4'd8:    arctangent = 14'd41;
            4'd9:    arctangent = 14'd20;
            4'd10:   arctangent = 14'd10;
            4'd11:   arctangent = 14'd5;
            4'd12:   arctangent = 14'd3;
            4'd13:   arctangent = 14'd1;
            4'd14:   arctangent = 14'd1;
            default: arctangent = 14'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    // The inputs are registered as they come, and the pre-rotation takes a
    // cycle of its own, so that no arithmetic hangs on the request wires.
    logic rotating;
    logic busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotating <= 1'b0;
            busy <= 1'b0;
            iteration <= 4'd0;
            ph_done <= 1'b0;
        end else begin
            rotating <= ph_start;
            ph_done <= busy && (iteration == 4'd15);
            if (rotating) begin
                busy <= 1'b1;
            end else if (iteration == 4'd15) begin
                busy <= 1'b0;
            end
            if (busy) begin
                iteration <= iteration + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pre-rotation and iterations
    // ------------------------------------------------------------------------

    logic signed [26:0] x;
    logic signed [26:0] y;
    logic signed [26:0] shifted_x;
    logic signed [26:0] shifted_y;

    assign shifted_x = x >>> iteration;
    assign shifted_y = y >>> iteration;

    always_ff @(posedge clk) begin
        if (ph_start) begin
            x <= 27'($signed(ph_x));
            y <= 27'($signed(ph_y));
            ph_z <= 16'h0000;
        end else if (rotating) begin
            if (x[26]) begin
                x <= -x;
                y <= -y;
                ph_z <= 16'h8000;
            end
        end else if (busy) begin
            if (y[26]) begin
                x <= x - shifted_y;
                y <= y + shifted_x;
                ph_z <= ph_z - 16'(arctangent);
            end else begin
                x <= x + shifted_y;
                y <= y - shifted_x;
                ph_z <= ph_z + 16'(arctangent);
            end
        end
    end

endmodule
