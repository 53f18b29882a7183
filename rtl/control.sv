// ============================================================================
// control.sv    Reply sequencer, settings, status and gate enables
// ============================================================================

module control (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_window,
    input  logic [3:0]  smp_tag,
    output logic        smp_ready,

    input  logic        dec_valid,
    output logic        dec_ready,
    input  logic        dec_bit,
    input  logic        dec_last,
    input  logic        dec_error,
    input  logic [5:0]  dec_channel,
    input  logic [3:0]  dec_tag,

    output logic        win_start,
    output logic [2:0]  cfg_shift,
    output logic [9:0]  cfg_period,
    input  logic [8:0]  hs_stored,
    input  logic        win_flushed,
    input  logic        hs_overflow,
    output logic [3:0]  plant,

    output logic        bit_valid,
    output logic        bit_value,
    output logic        bit_first,
    input  logic [9:0]  nbits,
    input  logic [23:0] hash,
    output logic        corr_start,
    output logic [7:0]  job_h,
    output logic        job_line_code,
    input  logic        buf_parity_err,
    input  logic        corr_done,

    output logic [5:0]  job_channel,
    output logic [7:0]  job_index,
    output logic [15:0] job_identity,
    output logic [7:0]  job_alpha,
    output logic [7:0]  job_beta,
    output logic        job_buf_parity,
    input  logic        cal_parity_err,
    input  logic        steer_parity_err,
    input  logic        beam_done,
    input  logic        track_done,
    input  logic        track_parity_err,
    input  logic        report_written,
    input  logic        report_dropped,
    input  logic        report_store,
    output logic        overrun_since_last,
    output logic        lost_since_last,
    output logic        clear_start,
    input  logic        clear_done,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_refused,

    output logic        tbl_req,
    output logic        tbl_steer,
    output logic        tbl_write,
    output logic [8:0]  tbl_addr,
    output logic [30:0] tbl_wdata,
    input  logic        tbl_ack,
    input  logic [31:0] tbl_rdata,

    output logic        gate_sample,
    output logic        gate_correlator,
    output logic        gate_beam,
    output logic        gate_tracker
);

    localparam logic [31:0]  ID_VALUE             = 32'h4154_4c45;

    localparam logic [15:0]  ADDR_ID              = 16'h0000;
    localparam logic [15:0]  ADDR_CONTROL         = 16'h0001;
    localparam logic [15:0]  ADDR_INTAKE          = 16'h0002;
    localparam logic [15:0]  ADDR_TIMEOUT         = 16'h0003;
    localparam logic [15:0]  ADDR_TRACKER         = 16'h0004;
    localparam logic [15:0]  ADDR_STATUS          = 16'h0008;
    localparam logic [15:0]  ADDR_COUNT_OVERFLOW  = 16'h0009;
    localparam logic [15:0]  ADDR_COUNT_DISCARDED = 16'h000a;
    localparam logic [15:0]  ADDR_COUNT_ERROR     = 16'h000b;
    localparam logic [15:0]  ADDR_COUNT_DROPPED   = 16'h000c;
    localparam logic [15:0]  ADDR_COUNT_REPORTS   = 16'h000d;
    localparam logic [15:0]  ADDR_COUNT_TIMEOUT   = 16'h000e;

    // Table windows, 512 words each
    localparam logic [6:0]   PAGE_CALIBRATION     = 7'h08;
    localparam logic [6:0]   PAGE_STEERING        = 7'h10;

    function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic step);
        if (step && value != 16'hffff) begin
            return value + 16'd1;
        end
        return value;
    endfunction

    // ========================================================================
    // Register requests
    // ========================================================================

    logic write_request;
    logic write_control;
    logic write_intake;
    logic write_timeout;
    logic write_tracker;
    logic write_status;
    logic clear_overflow;
    logic clear_discarded;
    logic clear_error;
    logic clear_dropped;
    logic clear_reports;
    logic clear_timeout;
    logic cal_request;
    logic steer_request;
    logic table_request;
    logic table_go;
    logic table_refuse;
    logic idle;

    assign write_request = reg_req & reg_write;
    assign write_control = write_request & (reg_addr == ADDR_CONTROL);
    assign write_intake = write_request & (reg_addr == ADDR_INTAKE);
    assign write_timeout = write_request & (reg_addr == ADDR_TIMEOUT);
    assign write_tracker = write_request & (reg_addr == ADDR_TRACKER);
    assign write_status = write_request & (reg_addr == ADDR_STATUS);
    assign clear_overflow = write_request & (reg_addr == ADDR_COUNT_OVERFLOW);
    assign clear_discarded = write_request & (reg_addr == ADDR_COUNT_DISCARDED);
    assign clear_error = write_request & (reg_addr == ADDR_COUNT_ERROR);
    assign clear_dropped = write_request & (reg_addr == ADDR_COUNT_DROPPED);
    assign clear_reports = write_request & (reg_addr == ADDR_COUNT_REPORTS);
    assign clear_timeout = write_request & (reg_addr == ADDR_COUNT_TIMEOUT);

    assign cal_request = reg_req & (reg_addr[15:9] == PAGE_CALIBRATION);
    assign steer_request = reg_req & (reg_addr[15:9] == PAGE_STEERING);
    assign table_request = cal_request | steer_request;
    assign table_go = table_request & idle;
    assign table_refuse = table_request & ~idle;

    // ========================================================================
    // Settings
    // ========================================================================

    // Registered copy of the reset. The sources of the clock gate enables and
    // of the table ports clear from it at a clock edge, because the latches
    // and the table macros keep no reset and would take a change between
    // edges in part.
    logic reset_q_n;

    always_ff @(posedge clk) begin
        reset_q_n <= rst_n;
    end

    logic        enable;
    logic        enable_next;
    logic [2:0]  shift;
    logic [9:0]  period;
    logic        line_code;
    logic [23:0] timeout;
    logic [7:0]  alpha;
    logic [7:0]  beta;

    assign enable_next = write_control ? reg_wdata[0] : enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            shift <= 3'd4;
            period <= 10'd0;
            line_code <= 1'b0;
            timeout <= 24'h01_0000;
            alpha <= 8'h80;
            beta <= 8'h20;
        end else begin
            enable <= enable_next;
            if (write_intake) begin
                shift <= reg_wdata[2:0];
                period <= reg_wdata[12:3];
                line_code <= reg_wdata[13];
            end
            if (write_timeout) begin
                timeout <= reg_wdata[23:0];
            end
            if (write_tracker) begin
                alpha <= reg_wdata[7:0];
                beta <= reg_wdata[15:8];
            end
        end
    end

    // The planted parity bits reach the table write data, so they clear from
    // the registered reset copy below
    always_ff @(posedge clk) begin
        if (!reset_q_n) begin
            plant <= 4'd0;
        end else if (write_control) begin
            plant <= reg_wdata[4:1];
        end
    end

    // ========================================================================
    // Window detection
    // ========================================================================

    // The window opens at the port in cycle n. Its storage is decided in
    // cycle n+1 from smp_ready as it was in cycle n, when the intake's port
    // registers hold the first sample.
    logic       window_q;
    logic       window_last_q;
    logic       ready_seen_q;
    logic [3:0] tag_q;
    logic       window_open;
    logic       store;
    logic       overrun;

    always_ff @(posedge clk) begin
        if (!reset_q_n) begin
            window_q <= 1'b0;
        end else begin
            window_q <= smp_window;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_last_q <= 1'b0;
            ready_seen_q <= 1'b0;
            tag_q <= 4'd0;
        end else begin
            window_last_q <= window_q;
            ready_seen_q <= smp_ready;
            tag_q <= smp_tag;
        end
    end

    assign window_open = window_q & ~window_last_q;
    assign store = window_open & ready_seen_q;
    assign overrun = window_open & ~ready_seen_q;
    assign win_start = store;

    // Overrun since the last report. An overrun in the cycle of a report
    // write goes to the next report, and a track clear keeps the flag.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_since_last <= 1'b0;
        end else if (report_store) begin
            overrun_since_last <= overrun;
        end else if (overrun) begin
            overrun_since_last <= 1'b1;
        end
    end

    // Settings copy of the stored window
    logic [2:0]  snap_shift;
    logic [9:0]  snap_period;
    logic        snap_code;
    logic [23:0] snap_timeout;
    logic [7:0]  snap_alpha;
    logic [7:0]  snap_beta;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_shift <= 3'd4;
            snap_period <= 10'd0;
            snap_code <= 1'b0;
            snap_timeout <= 24'h01_0000;
            snap_alpha <= 8'h80;
            snap_beta <= 8'h20;
        end else if (store) begin
            snap_shift <= shift;
            snap_period <= period;
            snap_code <= line_code;
            snap_timeout <= timeout;
            snap_alpha <= alpha;
            snap_beta <= beta;
        end
    end

    // The intake first uses them a cycle after win_start
    assign cfg_shift = snap_shift;
    assign cfg_period = snap_period;

    // ========================================================================
    // Decoder port
    // ========================================================================

    // Pairing is decided as the beat is taken, so that dec_ready can fall in
    // the cycle after t0. The other beat fields go straight into registers.
    logic buffer_used;
    logic buffer_paired;
    logic [3:0] buffer_tag;
    logic release_buffer;
    logic accept;
    logic pairable;
    logic port_first;
    logic port_paired;
    logic port_error;
    logic pair_new;
    logic data_end;
    logic reply_open;
    logic reply_paired;
    logic reply_error;

    // A window is filling from the cycle that decides its storage, before
    // buffer_used and buffer_tag are set, so a first beat in that cycle pairs
    // against the registered port tag
    logic [3:0] pair_tag;

    assign accept = dec_valid & dec_ready;
    assign pairable = store | (buffer_used & ~buffer_paired & ~release_buffer);
    assign pair_tag = store ? tag_q : buffer_tag;
    assign port_first = ~reply_open;
    assign port_paired = port_first ? (pairable & (dec_tag == pair_tag)) : reply_paired;
    assign port_error = dec_error | (~port_first & reply_error);
    assign pair_new = accept & port_first & port_paired;
    assign data_end = accept & dec_last & port_paired & ~port_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_open <= 1'b0;
            reply_paired <= 1'b0;
            reply_error <= 1'b0;
        end else if (accept) begin
            reply_open <= ~dec_last;
            reply_paired <= port_paired;
            reply_error <= port_error;
        end
    end

    // Beat registers
    logic       beat_valid;
    logic       beat_first;
    logic       beat_paired;
    logic       beat_error;
    logic       beat_bit;
    logic       beat_last;
    logic [5:0] beat_channel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_paired <= 1'b0;
            beat_error <= 1'b0;
            beat_bit <= 1'b0;
            beat_last <= 1'b0;
            beat_channel <= 6'd0;
        end else begin
            beat_valid <= accept;
            beat_first <= port_first;
            beat_paired <= port_paired;
            beat_error <= port_error;
            beat_bit <= dec_bit;
            beat_last <= dec_last;
            beat_channel <= dec_channel;
        end
    end

    assign bit_valid = beat_valid & beat_paired & ~beat_error;
    assign bit_value = beat_bit;
    assign bit_first = bit_valid & beat_first;

    // Reply end
    logic reply_data_done;
    logic reply_error_done;
    logic reply_discarded;

    assign reply_data_done = beat_valid & beat_last & beat_paired & ~beat_error;
    assign reply_error_done = beat_valid & beat_last & beat_paired & beat_error;
    assign reply_discarded = beat_valid & beat_last & ~beat_paired;

    // ========================================================================
    // Reply buffer
    // ========================================================================

    logic        buffer_open;
    logic        buffer_replied;
    logic        buffer_started;
    logic        buffer_finished;
    logic [5:0]  reply_channel;
    logic [23:0] timeout_count;
    logic        timeout_release;
    logic        start;
    logic        skip;

    logic        used_next;
    logic        open_next;
    logic        paired_next;
    logic        replied_next;
    logic        started_next;
    logic        finished_next;

    // A buffer without a paired reply is freed by the time-out, which wins
    // over a first beat in the same cycle
    assign timeout_release = buffer_used & ~buffer_open & ~buffer_paired & (timeout_count == 24'd0);
    assign release_buffer = timeout_release | (buffer_used & ~buffer_open & buffer_finished);

    assign used_next = store | (buffer_used & ~release_buffer);
    assign open_next = store | (buffer_open & ~win_flushed);
    assign paired_next = ~release_buffer & (buffer_paired | pair_new);
    assign replied_next = ~release_buffer & (buffer_replied | reply_data_done);
    assign started_next = ~release_buffer & (buffer_started | start | skip);
    assign finished_next = ~release_buffer & (buffer_finished | reply_error_done | skip | (corr_done & buffer_started));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_used <= 1'b0;
            buffer_open <= 1'b0;
            buffer_paired <= 1'b0;
            buffer_replied <= 1'b0;
            buffer_started <= 1'b0;
            buffer_finished <= 1'b0;
            buffer_tag <= 4'd0;
            reply_channel <= 6'd0;
            timeout_count <= 24'd0;
        end else begin
            buffer_used <= used_next;
            buffer_open <= open_next;
            buffer_paired <= paired_next;
            buffer_replied <= replied_next;
            buffer_started <= started_next;
            buffer_finished <= finished_next;

            if (store) begin
                buffer_tag <= tag_q;
            end

            if (beat_valid && beat_first && beat_paired) begin
                reply_channel <= beat_channel;
            end

            // The count stops at zero because the buffer is then released
            if (win_flushed) begin
                timeout_count <= snap_timeout;
            end else if (buffer_used && !buffer_open && !buffer_paired) begin
                timeout_count <= timeout_count - 24'd1;
            end
        end
    end

    // ========================================================================
    // Correlation start
    // ========================================================================

    // nbits and the hash are final in the cycle after the last bit. The
    // reply length and its comparison with the stored half-symbols take a
    // register stage each, so the start waits three cycles.
    logic [2:0]  replied_delay;
    logic [11:0] reply_full;
    logic [8:0]  reply_length;
    logic        covered;
    logic [7:0]  half;
    logic        candidate;

    assign reply_full = {1'b0, nbits, 1'b0} + (snap_code ? 12'd20 : 12'd12);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replied_delay <= 3'b000;
            reply_length <= 9'd0;
            covered <= 1'b0;
            half <= 8'd0;
        end else begin
            replied_delay <= {replied_delay[1:0], buffer_replied};
            reply_length <= (reply_full > 12'd256) ? 9'd256 : reply_full[8:0];
            covered <= hs_stored >= reply_length;
            half <= (hs_stored < reply_length) ? hs_stored[8:1] : reply_length[8:1];
        end
    end

    assign candidate = buffer_replied & replied_delay[2] & ~buffer_started & (~buffer_open | covered);
    assign skip = candidate & (half == 8'd0);

    // ========================================================================
    // Job
    // ========================================================================

    logic job_active;
    logic front_active;
    logic correlating;
    logic job_next;
    logic front_next;
    logic correlating_next;

    assign start = candidate & (half != 8'd0) & ~job_active;
    assign job_next = start | (job_active & ~track_done);
    assign front_next = start | (front_active & ~beam_done);
    assign correlating_next = start | (correlating & ~corr_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            front_active <= 1'b0;
            correlating <= 1'b0;
            corr_start <= 1'b0;
            job_buf_parity <= 1'b0;
        end else begin
            job_active <= job_next;
            front_active <= front_next;
            correlating <= correlating_next;
            corr_start <= start;
            if (start) begin
                job_buf_parity <= 1'b0;
            end else if (buf_parity_err && job_active) begin
                job_buf_parity <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_h <= 8'd0;
            job_line_code <= 1'b0;
            job_channel <= 6'd0;
            job_index <= 8'd0;
            job_identity <= 16'd0;
            job_alpha <= 8'd0;
            job_beta <= 8'd0;
        end else if (start) begin
            job_h <= half;
            job_line_code <= snap_code;
            job_channel <= reply_channel;
            job_index <= hash[7:0];
            job_identity <= hash[23:8];
            job_alpha <= snap_alpha;
            job_beta <= snap_beta;
        end
    end

    // ========================================================================
    // Track table clear
    // ========================================================================

    logic clear_pending;
    logic clearing;
    logic clearing_next;
    logic table_ready;
    logic table_ready_next;

    assign clearing_next = clear_pending | (clearing & ~clear_done);
    assign table_ready_next = table_ready | clear_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b1;
            clear_start <= 1'b0;
            clearing <= 1'b0;
            table_ready <= 1'b0;
        end else begin
            clear_pending <= 1'b0;
            clear_start <= clear_pending;
            clearing <= clearing_next;
            table_ready <= table_ready_next;
        end
    end

    // ========================================================================
    // Table access
    // ========================================================================

    logic cal_access;
    logic steer_access;
    logic cal_access_next;
    logic steer_access_next;
    logic table_wait;

    assign table_wait = cal_access | steer_access;
    assign cal_access_next = (cal_request & idle) | (cal_access & ~tbl_ack);
    assign steer_access_next = (steer_request & idle) | (steer_access & ~tbl_ack);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_access <= 1'b0;
            steer_access <= 1'b0;
        end else begin
            cal_access <= cal_access_next;
            steer_access <= steer_access_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_q_n) begin
            tbl_req <= 1'b0;
        end else begin
            tbl_req <= table_go;
        end
    end

    always_ff @(posedge clk) begin
        if (table_go) begin
            tbl_steer <= steer_request;
            tbl_write <= reg_write;
            tbl_addr <= reg_addr[8:0];
            tbl_wdata <= reg_wdata[30:0];
        end
    end

    // ========================================================================
    // Status and counters
    // ========================================================================

    logic        idle_next;
    logic [6:1]  sticky;
    logic [6:1]  sticky_set;
    logic [6:1]  sticky_clear;
    logic [7:0]  status;
    logic [15:0] count_overflow;
    logic [15:0] count_discarded;
    logic [15:0] count_error;
    logic [15:0] count_dropped;
    logic [15:0] count_reports;
    logic [15:0] count_timeout;

    assign idle_next = ~enable_next & ~used_next & ~job_next;

    assign sticky_set[1] = buf_parity_err;
    assign sticky_set[2] = cal_parity_err;
    assign sticky_set[3] = steer_parity_err;
    assign sticky_set[4] = track_parity_err;
    assign sticky_set[5] = overrun;
    assign sticky_set[6] = table_refuse;
    assign sticky_clear = write_status ? reg_wdata[6:1] : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 6'd0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_set;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_q_n) begin
            idle <= 1'b0;
        end else begin
            idle <= idle_next;
        end
    end

    assign status = {table_ready, sticky, idle};

    // Events are counted a cycle late, off the paths that decide them. A
    // counter cleared in the cycle that it counts reads zero.
    logic event_overflow;
    logic event_discarded;
    logic event_error;
    logic event_dropped;
    logic event_report;
    logic event_timeout;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_overflow <= 1'b0;
            event_discarded <= 1'b0;
            event_error <= 1'b0;
            event_dropped <= 1'b0;
            event_report <= 1'b0;
            event_timeout <= 1'b0;
        end else begin
            event_overflow <= hs_overflow;
            event_discarded <= reply_discarded;
            event_error <= reply_error_done | skip;
            event_dropped <= report_dropped;
            event_report <= report_written;
            event_timeout <= timeout_release;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_overflow <= 16'd0;
            count_discarded <= 16'd0;
            count_error <= 16'd0;
            count_dropped <= 16'd0;
            count_reports <= 16'd0;
            count_timeout <= 16'd0;
        end else begin
            count_overflow <= clear_overflow ? 16'd0 : saturate_add(count_overflow, event_overflow);
            count_discarded <= clear_discarded ? 16'd0 : saturate_add(count_discarded, event_discarded);
            count_error <= clear_error ? 16'd0 : saturate_add(count_error, event_error);
            count_dropped <= clear_dropped ? 16'd0 : saturate_add(count_dropped, event_dropped);
            count_reports <= clear_reports ? 16'd0 : count_reports + {15'd0, event_report};
            count_timeout <= clear_timeout ? 16'd0 : saturate_add(count_timeout, event_timeout);
        end
    end

    // Lost replies since the last report. A loss in the cycle of a report
    // write goes to the next report.
    logic lost;

    assign lost = event_timeout | event_discarded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_since_last <= 1'b0;
        end else if (report_store) begin
            lost_since_last <= lost;
        end else if (lost) begin
            lost_since_last <= 1'b1;
        end
    end

    // ========================================================================
    // Register response
    // ========================================================================

    logic [31:0] read_value;

    always_comb begin
        case (reg_addr)
            ADDR_ID:              read_value = ID_VALUE;
            ADDR_CONTROL:         read_value = {27'd0, plant, enable};
            ADDR_INTAKE:          read_value = {18'd0, line_code, period, shift};
            ADDR_TIMEOUT:         read_value = {8'd0, timeout};
            ADDR_TRACKER:         read_value = {16'd0, beta, alpha};
            ADDR_STATUS:          read_value = {24'd0, status};
            ADDR_COUNT_OVERFLOW:  read_value = {16'd0, count_overflow};
            ADDR_COUNT_DISCARDED: read_value = {16'd0, count_discarded};
            ADDR_COUNT_ERROR:     read_value = {16'd0, count_error};
            ADDR_COUNT_DROPPED:   read_value = {16'd0, count_dropped};
            ADDR_COUNT_REPORTS:   read_value = {16'd0, count_reports};
            ADDR_COUNT_TIMEOUT:   read_value = {16'd0, count_timeout};
            default:              read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            reg_refused <= 1'b0;
        end else begin
            reg_ack <= (reg_req & ~table_go) | (tbl_ack & table_wait);
            if (reg_req) begin
                reg_rdata <= table_request ? 32'd0 : read_value;
                reg_refused <= table_refuse;
            end else if (tbl_ack && table_wait && !tbl_write) begin
                reg_rdata <= tbl_rdata;
            end
        end
    end

    // ========================================================================
    // Port outputs
    // ========================================================================

    // Both ready outputs fall in the cycle after the port transfer that
    // fills the buffer, a step ahead of the state that the transfer sets.
    // smp_window and the decoder fields therefore reach these two registers
    // through a few gates.
    logic window_taken;
    logic hold_next;

    assign window_taken = smp_window & ~window_q & smp_ready;
    assign hold_next = used_next & replied_next & ~finished_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
            dec_ready <= 1'b0;
        end else begin
            smp_ready <= table_ready_next & enable_next & ~used_next & ~window_taken;
            dec_ready <= table_ready_next & ~data_end & ~hold_next;
        end
    end

    // ========================================================================
    // Gate enables
    // ========================================================================

    // Each enable is one register, set with the start of its phase and held
    // for the cycle after the done pulse that ends it. The gates stay open
    // while the engine is in reset, so that every register behind them sees
    // clock edges while its reset is asserted.
    logic sample_hold;
    logic reference_next;
    logic gate_correlator_q;
    logic gate_beam_q;
    logic gate_tracker_q;

    assign reference_next = used_next & paired_next & ~started_next & ~finished_next;

    always_ff @(posedge clk) begin
        if (!reset_q_n) begin
            sample_hold <= 1'b1;
            gate_correlator_q <= 1'b1;
            gate_beam_q <= 1'b1;
            gate_tracker_q <= 1'b1;
        end else begin
            sample_hold <= open_next | correlating_next | win_flushed | corr_done;
            gate_correlator_q <= accept | reference_next | front_next | cal_access_next | beam_done | (tbl_ack & cal_access);
            gate_beam_q <= front_next | steer_access_next | beam_done | (tbl_ack & steer_access);
            gate_tracker_q <= job_next | clearing_next | track_done | clear_done;
        end
    end

    // smp_window opens the sample gate in its own cycle, because the first
    // sample of a window is captured on the next edge
    assign gate_sample = smp_window | window_q | sample_hold;
    assign gate_correlator = gate_correlator_q;
    assign gate_beam = gate_beam_q;
    assign gate_tracker = gate_tracker_q;

endmodule
