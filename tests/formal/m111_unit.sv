// ============================================================================
// m111_unit.sv    Beam with its phase and calibration units, for mutant 111
// ============================================================================

// u_beam, u_phase and u_calibration connect as in aosta_tle. They share one
// clock here, because the beam and correlator gates open together for a job
// and close after beam_done, and outside a job the phase unit and the
// calibration reads are idle. The correlator's results arrive as it sends
// them: sixteen consecutive cycles of y_valid, elements 0 to 7 of the first
// half and then of the second, in a burst that begins only while the beam
// is idle.
module m111_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  plant,
    input  logic [5:0]  job_channel,

    input  logic        burst_start,
    input  logic [15:0] y_i,
    input  logic [15:0] y_q,

    input  logic        tbl_req,
    input  logic        tbl_steer,
    input  logic        tbl_write,
    input  logic [8:0]  tbl_addr,
    input  logic [30:0] tbl_wdata,

    output logic        y_valid,
    output logic        y_half,
    output logic [2:0]  y_element,
    output logic        cal_rd_en,
    output logic [8:0]  cal_rd_addr,
    output logic        cal_rd_valid,
    output logic [29:0] cal_rd_data,
    output logic        cal_parity_err,
    output logic        cal_tbl_ack,
    output logic [31:0] cal_tbl_rdata,
    output logic        ph_start,
    output logic [23:0] ph_x,
    output logic [23:0] ph_y,
    output logic        ph_done,
    output logic [15:0] ph_z,
    output logic        beam_done,
    output logic [15:0] theta_m,
    output logic [15:0] phi_b,
    output logic [15:0] phi_d,
    output logic [1:0]  beam_flags,
    output logic        steer_parity_err,
    output logic        steer_tbl_ack,
    output logic [31:0] steer_tbl_rdata
);

    // ========================================================================
    // Beam state
    // ========================================================================

    typedef enum logic [2:0] {
        IDLE,
        CALIBRATE,
        DOPPLER,
        SCAN,
        RESOLVE
    } state_t;

    state_t state;
    logic   idle;
    logic   calibrate;
    logic   doppler;
    logic   scan;
    logic   resolve;

    assign state = state_t'(u_beam.state);
    assign idle = (state == IDLE);
    assign calibrate = (state == CALIBRATE);
    assign doppler = (state == DOPPLER);
    assign scan = (state == SCAN);
    assign resolve = (state == RESOLVE);

    // ========================================================================
    // Correlator results
    // ========================================================================

    logic [4:0] burst_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_count <= 5'd0;
        end else if (burst_start) begin
            burst_count <= 5'd1;
        end else if (burst_count == 5'd16) begin
            burst_count <= 5'd0;
        end else if (burst_count != 5'd0) begin
            burst_count <= burst_count + 5'd1;
        end
    end

    logic [3:0] result_index;

    assign result_index = 4'(burst_count - 5'd1);
    assign y_valid = (burst_count != 5'd0);
    assign y_half = result_index[3];
    assign y_element = result_index[2:0];

    always_comb begin
        burst_when_idle: assume (!burst_start || (idle && burst_count == 5'd0));
    end


    // ========================================================================
    // Units
    // ========================================================================

    beam #(
        .LANES (2)
    ) u_beam (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .plant            (plant),
        .job_channel      (job_channel),
        .y_valid          (y_valid),
        .y_half           (y_half),
        .y_element        (y_element),
        .y_i              (y_i),
        .y_q              (y_q),
        .cal_rd_en        (cal_rd_en),
        .cal_rd_addr      (cal_rd_addr),
        .cal_rd_valid     (cal_rd_valid),
        .cal_rd_data      (cal_rd_data),
        .cal_parity_err   (cal_parity_err),
        .ph_start         (ph_start),
        .ph_x             (ph_x),
        .ph_y             (ph_y),
        .ph_done          (ph_done),
        .ph_z             (ph_z),
        .beam_done        (beam_done),
        .theta_m          (theta_m),
        .phi_b            (phi_b),
        .phi_d            (phi_d),
        .beam_flags       (beam_flags),
        .steer_parity_err (steer_parity_err),
        .tbl_req          (tbl_req),
        .tbl_steer        (tbl_steer),
        .tbl_write        (tbl_write),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack          (steer_tbl_ack),
        .tbl_rdata        (steer_tbl_rdata)
    );

    phase u_phase (
        .clk      (clk),
        .rst_n    (rst_n),
        .ph_start (ph_start),
        .ph_x     (ph_x),
        .ph_y     (ph_y),
        .ph_done  (ph_done),
        .ph_z     (ph_z)
    );

    calibration u_calibration (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .plant          (plant),
        .cal_rd_en      (cal_rd_en),
        .cal_rd_addr    (cal_rd_addr),
        .cal_rd_valid   (cal_rd_valid),
        .cal_rd_data    (cal_rd_data),
        .cal_parity_err (cal_parity_err),
        .tbl_req        (tbl_req),
        .tbl_steer      (tbl_steer),
        .tbl_write      (tbl_write),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_ack        (cal_tbl_ack),
        .tbl_rdata      (cal_tbl_rdata)
    );

    // ========================================================================
    // Invariants
    // ========================================================================

    // The mutant leaves phase_busy low while a phase runs, which matters only
    // if beam_pending is high then. A scan delivers exactly 64 powers, the
    // 64th of them raises peak_found, and the Doppler phase ends at step 22
    // of the scan, so beam_pending never meets a running phase. These
    // assertions state that count and timing, and hold in both copies.

    // Pipeline stages
    logic operand_valid;
    logic product_valid;
    logic term_valid;
    logic sum_valid;
    logic operand_last;
    logic product_last;
    logic term_last;
    logic lanes_empty;
    logic phase_idle;
    logic powers_empty;

    assign operand_valid = u_beam.g_lane[0].u_lane.operand_valid;
    assign product_valid = u_beam.g_lane[0].u_lane.product_valid;
    assign term_valid = u_beam.g_lane[0].u_lane.term_valid;
    assign sum_valid = u_beam.g_lane[0].u_lane.sum_valid;
    assign operand_last = operand_valid & u_beam.g_lane[0].u_lane.operand_last;
    assign product_last = product_valid & u_beam.g_lane[0].u_lane.product_last;
    assign term_last = term_valid & u_beam.g_lane[0].u_lane.term_last;

    assign lanes_empty = !(operand_valid || product_valid || term_valid || sum_valid)
        && !(u_beam.g_lane[1].u_lane.operand_valid || u_beam.g_lane[1].u_lane.product_valid)
        && !(u_beam.g_lane[1].u_lane.term_valid || u_beam.g_lane[1].u_lane.sum_valid)
        && !(u_beam.scan_read_pending || u_beam.scan_read_done);
    assign powers_empty = !(u_beam.feed_first || u_beam.feed_second)
        && !(u_beam.u_power.part_valid || u_beam.u_power.square_valid || u_beam.u_power.power_valid);
    assign phase_idle = !(ph_start || u_phase.rotating || u_phase.busy || ph_done);

    // Calibration products still to come
    logic [4:0] calibration_owed;

    assign calibration_owed = 5'(u_beam.sample_count)
        + 5'(cal_rd_en) + 5'(u_calibration.read_pending) + 5'(cal_rd_valid)
        + 5'(operand_valid) + 5'(product_valid) + 5'(term_valid) + 5'(sum_valid)
        + ((burst_count == 5'd0) ? 5'd0 : 5'd17 - burst_count);

    // Powers still to come: two for each last element of an angle pair not
    // yet summed, and those in the feed and the power pipeline
    logic [6:0] pairs_unread;
    logic [6:0] pairs_owed;
    logic [7:0] powers_owed;

    assign pairs_unread = scan ? 7'd32 - 7'(u_beam.step[8:3]) : 7'd0;
    assign pairs_owed = pairs_unread
        + 7'(u_beam.scan_read_pending && u_beam.element_pending == 3'd7)
        + 7'(u_beam.scan_read_done && u_beam.element_done == 3'd7)
        + 7'(operand_last) + 7'(product_last) + 7'(term_last) + 7'(sum_valid);
    assign powers_owed = {pairs_owed, 1'b0}
        + {6'd0, u_beam.feed_first, 1'b0} + 8'(u_beam.feed_second)
        + 8'(u_beam.u_power.part_valid) + 8'(u_beam.u_power.square_valid)
        + 8'(u_beam.u_power.power_valid);

    logic [5:0] angle;
    logic       counted;

    assign angle = u_beam.u_peak.angle;
    assign counted = (angle == 6'd0 && powers_owed == 8'd0);

    // The sequencer and the calibration read enable clear from the beam's
    // registered reset copy a clock edge after the units that answer them,
    // so the invariants hold once both resets have been released
    always_comb begin
        if (rst_n && u_beam.reset_q_n) begin
            // Sequencer
            state_legal: assert (state <= RESOLVE);
            step_range: assert ((idle || calibrate || resolve) ? u_beam.step == 9'd0
                : doppler ? u_beam.step <= 9'd7 : u_beam.step <= 9'd255);
            samples_in_calibration: assert (calibrate || u_beam.sample_count == 4'd0);
            burst_range: assert (burst_count <= 5'd16);
            burst_first: assert (burst_count != 5'd1 || idle);
            burst_rest: assert (burst_count < 5'd2 || calibrate);

            // Calibration products
            calibration_idle: assert (!idle || (lanes_empty && !cal_rd_en
                && !u_calibration.read_pending && !cal_rd_valid));
            calibration_count: assert (!calibrate || calibration_owed == 5'd16);
            calibration_done: assert (calibrate || idle
                || !(cal_rd_en || u_calibration.read_pending || cal_rd_valid));
            calibration_lanes: assert (!calibrate || !(u_beam.scan_read_pending || u_beam.scan_read_done));

            // Doppler products
            doppler_lanes: assert (!doppler || (!sum_valid && !operand_last && !product_last && !term_last
                && operand_valid == (u_beam.step >= 9'd1) && product_valid == (u_beam.step >= 9'd2)
                && term_valid == (u_beam.step >= 9'd3)
                && !(u_beam.scan_read_pending || u_beam.scan_read_done)));
            doppler_sum: assert (!u_beam.doppler_pending || (scan
                && (u_beam.step != 9'd0 || operand_last) && (u_beam.step != 9'd1 || product_last)
                && (u_beam.step != 9'd2 || term_last) && (u_beam.step != 9'd3 || sum_valid)
                && u_beam.step <= 9'd3 && angle == 6'd0 && powers_owed == 8'd66));

            // Power count
            front_empty: assert (!(idle || calibrate || doppler)
                || (angle == 6'd0 && powers_empty && !u_beam.doppler_pending));
            power_count: assert (!(scan || resolve) || u_beam.doppler_pending
                || counted || 8'(angle) + powers_owed == 8'd64);
            scan_started: assert (!scan || u_beam.doppler_pending || u_beam.step >= 9'd4);

            // Phase unit
            phase_order: assert (3'(ph_start) + 3'(u_phase.rotating) + 3'(u_phase.busy) + 3'(ph_done) <= 3'd1);
            phase_count: assert (u_phase.busy || u_phase.iteration == 4'd0);
            phase_front: assert (!(idle || calibrate || doppler) || phase_idle);
            doppler_phase: assert (u_beam.phase_of_beam || phase_idle || (scan
                && (!ph_start || u_beam.step == 9'd4) && (!u_phase.rotating || u_beam.step == 9'd5)
                && (!u_phase.busy || u_beam.step == 9'(u_phase.iteration) + 9'd6)
                && (!ph_done || u_beam.step == 9'd22)));
            beam_phase: assert (!u_beam.phase_of_beam || phase_idle || (resolve && counted
                && lanes_empty && !u_beam.beam_pending && !u_beam.peak_found && !u_beam.beam_phase_ready));
            busy_running: assert (!u_beam.phase_busy || !phase_idle);
            beam_phase_last: assert (!u_beam.phase_of_beam || !(scan || resolve) || u_beam.doppler_pending
                || (resolve && counted && lanes_empty && !u_beam.beam_pending && !u_beam.peak_found));

            // Peak and beam phase request
            peak_last: assert (!u_beam.peak_found || (resolve && counted && lanes_empty && phase_idle
                && !u_beam.phase_of_beam && !u_beam.beam_pending && !u_beam.beam_phase_ready));
            request_last: assert (!u_beam.beam_pending || (resolve && counted && lanes_empty && phase_idle
                && !u_beam.phase_of_beam && !u_beam.beam_phase_ready));
            beam_phase_done: assert (!u_beam.beam_phase_ready || (resolve && counted && lanes_empty
                && phase_idle && u_beam.phase_of_beam && !u_beam.beam_pending));
            request_free: assert (!u_beam.beam_pending || !u_beam.phase_busy);
        end
    end

endmodule
