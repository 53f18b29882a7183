// ============================================================================
// tracker.sv    Track table, record update and report format
// ============================================================================

module tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  plant,

    input  logic        beam_done,
    input  logic [15:0] theta_m,
    input  logic [15:0] phi_b,
    input  logic [15:0] phi_d,
    input  logic [1:0]  beam_flags,

    input  logic [5:0]  job_channel,
    input  logic [7:0]  job_index,
    input  logic [15:0] job_identity,
    input  logic [7:0]  job_alpha,
    input  logic [7:0]  job_beta,
    input  logic [7:0]  job_h,
    input  logic        job_buf_parity,

    output logic        range_start,
    output logic [15:0] range_dphi,
    output logic [5:0]  range_dc,
    input  logic        range_done,
    input  logic [14:0] range_cm,

    output logic        fifo_write,
    output logic [63:0] fifo_word0,
    output logic [63:0] fifo_word1,
    input  logic        fifo_full,

    output logic        track_done,
    output logic        track_parity_err,
    input  logic        clear_start,
    output logic        clear_done
);

    typedef enum logic [3:0] {
        IDLE,
        READ,
        ACCESS,
        DECIDE,
        ANGLE,
        RANGE,
        FILTER,
        WRITE,
        REPORT,
        FINISH
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Track banks T0 to T3
    // ------------------------------------------------------------------------

    logic        clearing;
    logic [7:0]  clear_address;
    logic        bank_write;
    logic [7:0]  write_address;
    logic [123:0] record_next;
    logic [123:0] write_record;
    logic [31:0] write_word [4];
    logic [31:0] read_word [4];
    logic [31:0] captured [4];
    logic [3:0]  word_error;

    assign bank_write = clearing | (state == WRITE);
    assign write_address = clearing ? clear_address : job_index;
    assign write_record = clearing ? 124'd0 : record_next;

    for (genvar k = 0; k < 4; k++) begin : g_bank

        // Even parity over all 32 bits, inverted while planted
        assign write_word[k][30:0] = write_record[31*k +: 31];
        assign write_word[k][31] = ^write_record[31*k +: 31] ^ plant[3];

        sram_1k u_sram (
            .clk          (clk),
            .scan_en      (scan_en),
            .port0_enable (bank_write),
            .port0_write  (bank_write),
            .port0_addr   (write_address),
            .port0_wdata  (write_word[k]),
            .port0_rdata  (),
            .port1_enable (state == READ),
            .port1_addr   (job_index),
            .port1_rdata  (read_word[k])
        );

        // Capture register at the read port, no logic in front
        always_ff @(posedge clk) begin
            captured[k] <= read_word[k];
        end

        parity_check u_check (
            .word  (captured[k]),
            .error (word_error[k])
        );

    end

    // ------------------------------------------------------------------------
    // Stored record and selection
    // ------------------------------------------------------------------------

    logic [123:0] stored;
    logic         stored_valid;
    logic [15:0]  stored_identity;
    logic [15:0]  stored_phase;
    logic [5:0]   stored_channel;
    logic         stored_range_valid;
    logic [19:0]  stored_range;
    logic [15:0]  stored_range_rate;
    logic [17:0]  stored_angle;
    logic [15:0]  stored_angle_rate;
    logic [7:0]   stored_count;

    assign stored = {captured[3][30:0], captured[2][30:0], captured[1][30:0], captured[0][30:0]};
    assign stored_valid       = stored[0];
    assign stored_identity    = stored[16:1];
    assign stored_phase       = stored[32:17];
    assign stored_channel     = stored[38:33];
    assign stored_range_valid = stored[39];
    assign stored_range       = stored[59:40];
    assign stored_range_rate  = stored[75:60];
    assign stored_angle       = stored[93:76];
    assign stored_angle_rate  = stored[109:94];
    assign stored_count       = stored[117:110];

    logic record_error;
    logic identity_match;
    logic existing;
    logic collision;
    logic channel_changed;
    logic [6:0]  channel_up;
    logic [6:0]  channel_down;
    logic [15:0] phase_up;
    logic [15:0] phase_down;

    assign record_error = |word_error;
    assign identity_match = stored_identity == job_identity;
    assign existing = ~record_error & stored_valid & identity_match;
    assign collision = ~record_error & stored_valid & ~identity_match;
    assign channel_changed = job_channel != stored_channel;

    // Channel step and phase difference in both directions
    assign channel_up = {1'b0, job_channel} - {1'b0, stored_channel};
    assign channel_down = {1'b0, stored_channel} - {1'b0, job_channel};
    assign phase_up = stored_phase - phi_b;
    assign phase_down = phi_b - stored_phase;

    always_ff @(posedge clk) begin
        if (state == DECIDE) begin
            range_dc <= channel_up[6] ? channel_down[5:0] : channel_up[5:0];
            range_dphi <= channel_up[6] ? phase_down : phase_up;
        end
    end

    // ------------------------------------------------------------------------
    // Record fields under update
    // ------------------------------------------------------------------------

    logic        range_valid;
    logic [19:0] range_value;
    logic [15:0] range_rate;
    logic [17:0] angle;
    logic [15:0] angle_rate;
    logic [7:0]  count;
    logic        flag_new;
    logic        flag_collision;
    logic        flag_measured;
    logic        flag_parity;

    logic [7:0]  alpha;
    logic [7:0]  beta;
    logic        filter_start;
    logic        filter_range;
    logic        filter_done;
    logic [19:0] filter_x;
    logic [15:0] filter_v;
    logic [15:0] filter_z;
    logic [19:0] filter_x_next;
    logic [15:0] filter_v_next;
    logic        range_waiting;
    logic        range_ready;
    logic        range_load;

    // R arrives in RANGE; a first measurement is loaded without filtering
    assign range_ready = range_done | range_waiting;
    assign range_load = (state == RANGE) & range_ready & ~range_valid;

    // The gains are copied next to the multipliers, because the job context is
    // held far away in the ungated region.
    always_ff @(posedge clk) begin
        if (state == DECIDE) begin
            alpha <= job_alpha;
            beta <= job_beta;
            range_valid <= existing & stored_range_valid;
            range_value <= existing ? stored_range : 20'd0;
            range_rate <= existing ? stored_range_rate : 16'd0;
            angle <= existing ? stored_angle : {theta_m[13:0], 4'h0};
            angle_rate <= existing ? stored_angle_rate : 16'd0;
            flag_new <= ~existing;
            flag_collision <= collision;
            flag_measured <= existing & channel_changed;
            flag_parity <= record_error;
            if (!existing) begin
                count <= 8'd1;
            end else if (stored_count != 8'hFF) begin
                count <= stored_count + 8'd1;
            end else begin
                count <= stored_count;
            end
        end

        if (filter_done && !filter_range) begin
            angle <= filter_x_next[17:0];
            angle_rate <= filter_v_next;
        end

        if (filter_done && filter_range) begin
            range_value <= filter_x_next;
            range_rate <= filter_v_next;
        end

        if (range_load) begin
            range_valid <= 1'b1;
            range_value <= {1'b0, range_cm, 4'h0};
            range_rate <= 16'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Alpha-beta filter, angle first, then range
    // ------------------------------------------------------------------------

    assign filter_x = filter_range ? range_value : {2'b00, angle};
    assign filter_v = filter_range ? range_rate : angle_rate;
    assign filter_z = filter_range ? {1'b0, range_cm} : theta_m;

    alpha_beta u_filter (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (filter_start),
        .range_select (filter_range),
        .x            (filter_x),
        .v            (filter_v),
        .z            (filter_z),
        .alpha        (alpha),
        .beta         (beta),
        .done         (filter_done),
        .x_next       (filter_x_next),
        .v_next       (filter_v_next)
    );

    // ------------------------------------------------------------------------
    // Record and report words
    // ------------------------------------------------------------------------

    assign record_next = {
        6'd0,
        count,
        angle_rate,
        angle,
        range_rate,
        range_value,
        range_valid,
        job_channel,
        phi_b,
        job_identity,
        1'b1
    };

    assign fifo_word0 = {
        job_index,
        job_identity,
        job_channel,
        2'b00,
        phi_b,
        phi_d
    };

    assign fifo_word1 = {
        range_value[19:4],
        2'b00,
        angle[17:4],
        theta_m,
        job_h,
        flag_parity,
        beam_flags[1],
        beam_flags[0],
        job_buf_parity,
        range_valid,
        flag_measured,
        flag_collision,
        flag_new
    };

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            range_start <= 1'b0;
            range_waiting <= 1'b0;
            filter_start <= 1'b0;
            filter_range <= 1'b0;
            track_done <= 1'b0;
            track_parity_err <= 1'b0;
        end else begin
            range_start <= 1'b0;
            filter_start <= 1'b0;
            track_done <= 1'b0;
            track_parity_err <= 1'b0;

            if (range_done) begin
                range_waiting <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (beam_done) begin
                        state <= READ;
                    end
                end

                READ: begin
                    state <= ACCESS;
                end

                ACCESS: begin
                    state <= DECIDE;
                end

                DECIDE: begin
                    track_parity_err <= record_error;
                    range_start <= existing & channel_changed;
                    range_waiting <= 1'b0;
                    filter_start <= existing;
                    filter_range <= 1'b0;
                    state <= existing ? ANGLE : WRITE;
                end

                ANGLE: begin
                    if (filter_done) begin
                        state <= flag_measured ? RANGE : WRITE;
                    end
                end

                RANGE: begin
                    if (range_ready) begin
                        range_waiting <= 1'b0;
                        filter_start <= range_valid;
                        filter_range <= 1'b1;
                        state <= range_valid ? FILTER : WRITE;
                    end
                end

                FILTER: begin
                    if (filter_done) begin
                        state <= WRITE;
                    end
                end

                WRITE, REPORT: begin
                    if (!fifo_full) begin
                        state <= FINISH;
                    end else begin
                        state <= REPORT;
                    end
                end

                FINISH: begin
                    track_done <= 1'b1;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The FIFO write pointer keeps its value through rst_smp_n, so
    // fifo_write clears from a registered copy of the reset and changes only
    // at clock edges
    logic reset_q_n;

    always_ff @(posedge clk) begin
        reset_q_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_q_n) begin
            fifo_write <= 1'b0;
        end else begin
            fifo_write <= (state == WRITE || state == REPORT) && !fifo_full;
        end
    end

    // ------------------------------------------------------------------------
    // Table clear
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            clear_address <= 8'd0;
            clear_done <= 1'b0;
        end else begin
            clear_done <= clearing && clear_address == 8'hFF;
            if (clear_start) begin
                clearing <= 1'b1;
                clear_address <= 8'd0;
            end else if (clearing) begin
                clearing <= clear_address != 8'hFF;
                clear_address <= clear_address + 8'd1;
            end
        end
    end

endmodule
