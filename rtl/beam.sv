// ============================================================================
// beam.sv    Calibration products, Doppler product and steering scan
// ============================================================================

module beam #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  plant,
    input  logic [5:0]  job_channel,
    input  logic        y_valid,
    input  logic        y_half,
    input  logic [2:0]  y_element,
    input  logic [15:0] y_i,
    input  logic [15:0] y_q,
    output logic        cal_rd_en,
    output logic [8:0]  cal_rd_addr,
    input  logic        cal_rd_valid,
    input  logic [29:0] cal_rd_data,
    input  logic        cal_parity_err,
    output logic        ph_start,
    output logic [23:0] ph_x,
    output logic [23:0] ph_y,
    input  logic        ph_done,
    input  logic [15:0] ph_z,
    output logic        beam_done,
    output logic [15:0] theta_m,
    output logic [15:0] phi_b,
    output logic [15:0] phi_d,
    output logic [1:0]  beam_flags,
    output logic        steer_parity_err,
    input  logic        tbl_req,
    input  logic        tbl_steer,
    input  logic        tbl_write,
    input  logic [8:0]  tbl_addr,
    input  logic [30:0] tbl_wdata,
    output logic        tbl_ack,
    output logic [31:0] tbl_rdata
);

    localparam int SCAN_STEPS = 512 / LANES;

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------

    function automatic logic signed [15:0] round_sample(input logic signed [35:0] sum);
        logic signed [21:0] scaled;
        scaled = sum[35:14];
        if (scaled > 22'sd32767) begin
            return 16'sd32767;
        end else if (scaled < -22'sd32768) begin
            return -16'sd32768;
        end
        return scaled[15:0];
    endfunction

    function automatic logic signed [17:0] round_beam(input logic signed [35:0] sum);
        logic signed [21:0] scaled;
        scaled = sum[35:14];
        if (scaled > 22'sd131071) begin
            return 18'sd131071;
        end else if (scaled < -22'sd131072) begin
            return -18'sd131072;
        end
        return scaled[17:0];
    endfunction

    // ------------------------------------------------------------------------
    // Job state
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        CALIBRATE,
        DOPPLER,
        SCAN,
        RESOLVE
    } state_t;

    state_t             state;
    logic [3:0]         sample_count;
    logic [8:0]         step;
    logic               doppler_pending;
    logic               beam_pending;
    logic               phase_busy;
    logic               phase_of_beam;
    logic               beam_phase_ready;
    logic               theta_ready;

    logic               lane_sum_valid [LANES];
    logic signed [35:0] lane_sum_i [LANES];
    logic signed [35:0] lane_sum_q [LANES];

    logic               sample_result;
    logic               doppler_result;
    logic               scan_result;
    logic               beam_start;
    logic               peak_found;
    logic               theta_valid;
    logic               scan_error;
    logic               finishing;

    assign sample_result = lane_sum_valid[0] && (state == CALIBRATE);
    assign doppler_result = lane_sum_valid[0] && doppler_pending;
    assign scan_result = lane_sum_valid[0] && !doppler_pending && (state == SCAN || state == RESOLVE);
    assign beam_start = beam_pending && !phase_busy && !doppler_pending;
    assign finishing = (state == RESOLVE) && beam_phase_ready && theta_ready;

    // The sequencer and the calibration read enable drive the table ports,
    // so they clear from a registered copy of the reset at a clock edge
    logic reset_q_n;

    always_ff @(posedge clk) begin
        reset_q_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_q_n) begin
            state <= IDLE;
            sample_count <= 4'd0;
            step <= 9'd0;
            doppler_pending <= 1'b0;
            beam_done <= 1'b0;
            beam_flags <= 2'b00;
        end else begin
            beam_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (y_valid) begin
                        state <= CALIBRATE;
                        beam_flags <= 2'b00;
                    end
                end
                CALIBRATE: begin
                    if (sample_result) begin
                        sample_count <= sample_count + 4'd1;
                        if (sample_count == 4'd15) begin
                            state <= DOPPLER;
                        end
                    end
                end
                DOPPLER: begin
                    step <= step + 9'd1;
                    if (step == 9'd7) begin
                        state <= SCAN;
                        step <= 9'd0;
                        doppler_pending <= 1'b1;
                    end
                end
                SCAN: begin
                    step <= step + 9'd1;
                    if (step == 9'(SCAN_STEPS - 1)) begin
                        state <= RESOLVE;
                        step <= 9'd0;
                    end
                end
                RESOLVE: begin
                    if (finishing) begin
                        state <= IDLE;
                        beam_done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
            if (doppler_result) begin
                doppler_pending <= 1'b0;
            end
            if (state != IDLE && cal_parity_err) begin
                beam_flags[0] <= 1'b1;
            end
            if (state != IDLE && scan_error) begin
                beam_flags[1] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Calibration reads
    // ------------------------------------------------------------------------

    // Samples wait three cycles for their coefficient: one for the request
    // register and two for the table read and capture.
    logic signed [15:0] waiting_i [3];
    logic signed [15:0] waiting_q [3];

    always_ff @(posedge clk) begin
        if (!reset_q_n) begin
            cal_rd_en <= 1'b0;
        end else begin
            cal_rd_en <= y_valid;
        end
    end

    always_ff @(posedge clk) begin
        cal_rd_addr <= {job_channel, y_element};
        waiting_i[0] <= y_i;
        waiting_q[0] <= y_q;
        waiting_i[1] <= waiting_i[0];
        waiting_q[1] <= waiting_q[0];
        waiting_i[2] <= waiting_i[1];
        waiting_q[2] <= waiting_q[1];
    end

    // ------------------------------------------------------------------------
    // Calibrated samples
    // ------------------------------------------------------------------------

    // Slots 0 to 7 hold Z1 and slots 8 to 15 hold Z2, filled in arrival order
    logic signed [15:0] calibrated_i [16];
    logic signed [15:0] calibrated_q [16];

    always_ff @(posedge clk) begin
        if (sample_result) begin
            calibrated_i[sample_count] <= round_sample(lane_sum_i[0]);
            calibrated_q[sample_count] <= round_sample(lane_sum_q[0]);
        end
    end

    // ------------------------------------------------------------------------
    // Steering table
    // ------------------------------------------------------------------------

    logic        table_access;
    logic        scan_read;
    logic [8:0]  scan_address0;
    logic [8:0]  scan_address1;
    logic [31:0] port0_rdata;
    logic [31:0] port1_rdata;

    // The table bus is served only while no job runs, and the scan owns
    // port 0 otherwise
    assign table_access = tbl_req && tbl_steer && (state == IDLE);
    assign scan_read = (state == SCAN);

    if (LANES == 2) begin : g_two_ports
        assign scan_address0 = {step[7:3], 1'b0, step[2:0]};
        assign scan_address1 = {step[7:3], 1'b1, step[2:0]};
    end else begin : g_one_port
        assign scan_address0 = 9'd0;
        assign scan_address1 = step;
    end

    sram_2k u_steering (
        .clk          (clk),
        .scan_en      (scan_en),
        .port0_enable (table_access || (scan_read && LANES == 2)),
        .port0_write  (table_access && tbl_write),
        .port0_addr   (table_access ? tbl_addr : scan_address0),
        .port0_wdata  ({(^tbl_wdata) ^ plant[2], tbl_wdata}),
        .port0_rdata  (port0_rdata),
        .port1_enable (scan_read),
        .port1_addr   (scan_address1),
        .port1_rdata  (port1_rdata)
    );

    logic [31:0] capture0;
    logic [31:0] capture1;

    always_ff @(posedge clk) begin
        capture0 <= port0_rdata;
        capture1 <= port1_rdata;
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    logic       access_pending;
    logic       access_done;
    logic       table_read_pending;
    logic       table_read_done;
    logic       scan_read_pending;
    logic       scan_read_done;
    logic [2:0] element_pending;
    logic [2:0] element_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_pending <= 1'b0;
            access_done <= 1'b0;
            table_read_pending <= 1'b0;
            table_read_done <= 1'b0;
            scan_read_pending <= 1'b0;
            scan_read_done <= 1'b0;
        end else begin
            access_pending <= table_access;
            access_done <= access_pending;
            table_read_pending <= table_access && !tbl_write;
            table_read_done <= table_read_pending;
            scan_read_pending <= scan_read;
            scan_read_done <= scan_read_pending;
        end
    end

    always_ff @(posedge clk) begin
        element_pending <= step[2:0];
        element_done <= element_pending;
    end

    assign tbl_ack = access_done;
    assign tbl_rdata = table_read_done ? capture0 : 32'd0;

    // ------------------------------------------------------------------------
    // Steering parity
    // ------------------------------------------------------------------------

    logic error0;
    logic error1;

    parity_check u_check0 (
        .word  (capture0),
        .error (error0)
    );

    parity_check u_check1 (
        .word  (capture1),
        .error (error1)
    );

    assign scan_error = scan_read_done && ((error0 && LANES == 2) || error1);
    assign steer_parity_err = scan_error || (table_read_done && error0);

    // ------------------------------------------------------------------------
    // Lane operands
    // ------------------------------------------------------------------------

    logic [2:0]         element;
    logic signed [15:0] first_i;
    logic signed [15:0] first_q;
    logic signed [15:0] second_i;
    logic signed [15:0] second_q;
    logic signed [16:0] combined_i;
    logic signed [16:0] combined_q;
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;

    assign element = (state == DOPPLER) ? step[2:0] : element_done;
    assign first_i = calibrated_i[{1'b0, element}];
    assign first_q = calibrated_q[{1'b0, element}];
    assign second_i = calibrated_i[{1'b1, element}];
    assign second_q = calibrated_q[{1'b1, element}];
    assign combined_i = 17'(first_i) + 17'(second_i);
    assign combined_q = 17'(first_q) + 17'(second_q);
    assign x_i = combined_i[16:1];
    assign x_q = combined_q[16:1];

    logic [31:0] lane0_weight;

    assign lane0_weight = (LANES == 2) ? capture0 : capture1;

    logic               op_valid [LANES];
    logic               op_first [LANES];
    logic               op_last [LANES];
    logic               op_round [LANES];
    logic signed [15:0] op_a_i [LANES];
    logic signed [15:0] op_a_q [LANES];
    logic signed [15:0] op_b_i [LANES];
    logic signed [16:0] op_b_q [LANES];

    logic               lane0_first;
    logic               lane0_last;
    logic               lane0_round;
    logic signed [15:0] lane0_a_i;
    logic signed [15:0] lane0_a_q;
    logic signed [15:0] lane0_b_i;
    logic signed [16:0] lane0_b_q;

    // Lane 0 takes the calibration products and, as Z2 times conj(Z1), the
    // Doppler products before it joins the scan
    always_comb begin
        if (cal_rd_valid) begin
            lane0_first = 1'b1;
            lane0_last = 1'b1;
            lane0_round = 1'b1;
            lane0_a_i = waiting_i[2];
            lane0_a_q = waiting_q[2];
            lane0_b_i = 16'(signed'(cal_rd_data[29:15]));
            lane0_b_q = 17'(signed'(cal_rd_data[14:0]));
        end else if (state == DOPPLER) begin
            lane0_first = (element == 3'd0);
            lane0_last = (element == 3'd7);
            lane0_round = 1'b0;
            lane0_a_i = second_i;
            lane0_a_q = second_q;
            lane0_b_i = first_i;
            lane0_b_q = -17'(first_q);
        end else begin
            lane0_first = (element == 3'd0);
            lane0_last = (element == 3'd7);
            lane0_round = 1'b1;
            lane0_a_i = x_i;
            lane0_a_q = x_q;
            lane0_b_i = 16'(signed'(lane0_weight[29:15]));
            lane0_b_q = 17'(signed'(lane0_weight[14:0]));
        end
    end

    assign op_valid[0] = cal_rd_valid || (state == DOPPLER) || scan_read_done;
    assign op_first[0] = lane0_first;
    assign op_last[0] = lane0_last;
    assign op_round[0] = lane0_round;
    assign op_a_i[0] = lane0_a_i;
    assign op_a_q[0] = lane0_a_q;
    assign op_b_i[0] = lane0_b_i;
    assign op_b_q[0] = lane0_b_q;

    if (LANES == 2) begin : g_lane1_operands
        assign op_valid[1] = scan_read_done;
        assign op_first[1] = (element == 3'd0);
        assign op_last[1] = (element == 3'd7);
        assign op_round[1] = 1'b1;
        assign op_a_i[1] = x_i;
        assign op_a_q[1] = x_q;
        assign op_b_i[1] = 16'(signed'(capture1[29:15]));
        assign op_b_q[1] = 17'(signed'(capture1[14:0]));
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        mac_lane u_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .op_valid  (op_valid[lane]),
            .op_first  (op_first[lane]),
            .op_last   (op_last[lane]),
            .op_round  (op_round[lane]),
            .a_i       (op_a_i[lane]),
            .a_q       (op_a_q[lane]),
            .b_i       (op_b_i[lane]),
            .b_q       (op_b_q[lane]),
            .sum_valid (lane_sum_valid[lane]),
            .sum_i     (lane_sum_i[lane]),
            .sum_q     (lane_sum_q[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Beam sums
    // ------------------------------------------------------------------------

    // Both lanes finish an angle in the same cycle. Their sums are held for
    // eight cycles and fed to the power pipeline one after the other, so
    // powers arrive in angle order.
    logic signed [17:0] held_i [LANES];
    logic signed [17:0] held_q [LANES];
    logic               feed_first;
    logic               feed_second;

    always_ff @(posedge clk) begin
        if (scan_result) begin
            for (int lane = 0; lane < LANES; lane++) begin
                held_i[lane] <= round_beam(lane_sum_i[lane]);
                held_q[lane] <= round_beam(lane_sum_q[lane]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_first <= 1'b0;
            feed_second <= 1'b0;
        end else begin
            feed_first <= scan_result;
            feed_second <= feed_first && (LANES == 2);
        end
    end

    logic signed [17:0] feed_i;
    logic signed [17:0] feed_q;
    logic               power_valid;
    logic               power_tag;
    logic [35:0]        power;
    logic signed [17:0] power_i;
    logic signed [17:0] power_q;

    if (LANES == 2) begin : g_two_feeds
        assign feed_i = feed_second ? held_i[1] : held_i[0];
        assign feed_q = feed_second ? held_q[1] : held_q[0];
        assign power_i = power_tag ? held_i[1] : held_i[0];
        assign power_q = power_tag ? held_q[1] : held_q[0];
    end else begin : g_one_feed
        assign feed_i = held_i[0];
        assign feed_q = held_q[0];
        assign power_i = held_i[0];
        assign power_q = held_q[0];
    end

    power_square u_power (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (feed_first || feed_second),
        .in_tag      (feed_second),
        .in_i        (feed_i),
        .in_q        (feed_q),
        .power_valid (power_valid),
        .power_tag   (power_tag),
        .power       (power)
    );

    // ------------------------------------------------------------------------
    // Peak and interpolation
    // ------------------------------------------------------------------------

    logic signed [17:0] peak_i;
    logic signed [17:0] peak_q;

    peak_search u_peak (
        .clk         (clk),
        .rst_n       (rst_n),
        .power_valid (power_valid),
        .power       (power),
        .beam_i      (power_i),
        .beam_q      (power_q),
        .peak_found  (peak_found),
        .peak_i      (peak_i),
        .peak_q      (peak_q),
        .theta_valid (theta_valid),
        .theta       (theta_m)
    );

    // ------------------------------------------------------------------------
    // Phase requests
    // ------------------------------------------------------------------------

    // The Doppler phase runs during the scan, the beam phase after the peak
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ph_start <= 1'b0;
            phase_busy <= 1'b0;
            phase_of_beam <= 1'b0;
            beam_pending <= 1'b0;
            beam_phase_ready <= 1'b0;
            theta_ready <= 1'b0;
            phi_b <= 16'd0;
            phi_d <= 16'd0;
        end else begin
            ph_start <= doppler_result || beam_start;
            if (doppler_result) begin
                phase_busy <= 1'b1;
                phase_of_beam <= 1'b0;
            end else if (beam_start) begin
                phase_busy <= 1'b1;
                phase_of_beam <= 1'b1;
            end else if (ph_done) begin
                phase_busy <= 1'b0;
            end
            if (peak_found) begin
                beam_pending <= 1'b1;
            end else if (beam_start) begin
                beam_pending <= 1'b0;
            end
            if (ph_done && phase_of_beam) begin
                phi_b <= ph_z;
                beam_phase_ready <= 1'b1;
            end
            if (ph_done && !phase_of_beam) begin
                phi_d <= ph_z;
            end
            if (theta_valid) begin
                theta_ready <= 1'b1;
            end
            if (finishing) begin
                beam_phase_ready <= 1'b0;
                theta_ready <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (doppler_result) begin
            ph_x <= lane_sum_i[0][35:12];
            ph_y <= lane_sum_q[0][35:12];
        end else if (beam_start) begin
            ph_x <= {peak_i, 6'd0};
            ph_y <= {peak_q, 6'd0};
        end
    end

endmodule
