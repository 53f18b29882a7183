// ============================================================================
// aosta_tle.sv    Aosta-TLE tag localization engine, top level
// ============================================================================

module aosta_tle #(
    parameter int LANES = 2
) (
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    input  logic [23:0] smp_data,
    input  logic [2:0]  smp_element,
    input  logic        smp_window,
    input  logic        smp_half,
    input  logic [3:0]  smp_tag,
    output logic        smp_ready,
    input  logic        dec_valid,
    output logic        dec_ready,
    input  logic        dec_bit,
    input  logic        dec_last,
    input  logic        dec_error,
    input  logic [5:0]  dec_channel,
    input  logic [3:0]  dec_tag,

    input  logic        clk_host,
    input  logic        rst_host_n,
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [63:0] rpt_data,
    output logic        rpt_last,

    input  logic        clk_ring,
    input  logic        rst_ring_n,
    input  logic        ring_in_valid,
    input  logic        ring_in_start,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_start,
    output logic [7:0]  ring_out_data,

    input  logic        clk_scan,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk_smp_root;
    logic clk_sample;
    logic clk_correlator;
    logic clk_beam;
    logic clk_tracker;
    logic clk_host_root;
    logic clk_ring_root;
    logic rst_smp_sync_n;
    logic rst_smp_ring_n;
    logic rst_host_sync_n;
    logic rst_host_smp_n;
    logic rst_ring_sync_n;
    logic smp_flush;
    logic gate_sample;
    logic gate_correlator;
    logic gate_beam;
    logic gate_tracker;

    clocks u_clocks (
        .clk_smp         (clk_smp),
        .clk_host        (clk_host),
        .clk_ring        (clk_ring),
        .clk_scan        (clk_scan),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .rst_smp_n       (rst_smp_n),
        .rst_host_n      (rst_host_n),
        .rst_ring_n      (rst_ring_n),
        .gate_sample     (gate_sample),
        .gate_correlator (gate_correlator),
        .gate_beam       (gate_beam),
        .gate_tracker    (gate_tracker),
        .clk_smp_root    (clk_smp_root),
        .clk_sample      (clk_sample),
        .clk_correlator  (clk_correlator),
        .clk_beam        (clk_beam),
        .clk_tracker     (clk_tracker),
        .clk_host_root   (clk_host_root),
        .clk_ring_root   (clk_ring_root),
        .rst_smp_sync_n  (rst_smp_sync_n),
        .rst_smp_ring_n  (rst_smp_ring_n),
        .rst_host_sync_n (rst_host_sync_n),
        .rst_host_smp_n  (rst_host_smp_n),
        .rst_ring_sync_n (rst_ring_sync_n),
        .smp_flush       (smp_flush)
    );

    // ========================================================================
    // Unit connections
    // ========================================================================

    // Window and intake
    logic         win_start;
    logic [2:0]   cfg_shift;
    logic [9:0]   cfg_period;
    logic [8:0]   hs_stored;
    logic         win_flushed;
    logic         hs_overflow;
    logic         wr_en;
    logic [2:0]   wr_element;
    logic [7:0]   wr_hs;
    logic [29:0]  wr_data;
    logic [3:0]   plant;

    // Decoder, reference and correlator
    logic         bit_valid;
    logic         bit_value;
    logic         bit_first;
    logic [9:0]   nbits;
    logic [23:0]  hash;
    logic         corr_start;
    logic [7:0]   job_h;
    logic         job_line_code;
    logic         level;
    logic         level_next;
    logic         rd_en;
    logic [8:0]   rd_addr;
    logic         rd_valid;
    logic [119:0] rd_data;
    logic         buf_parity_err;
    logic         y_valid;
    logic         y_half;
    logic [2:0]   y_element;
    logic [15:0]  y_i;
    logic [15:0]  y_q;
    logic         corr_done;

    // Back end
    logic [5:0]   job_channel;
    logic [7:0]   job_index;
    logic [15:0]  job_identity;
    logic [7:0]   job_alpha;
    logic [7:0]   job_beta;
    logic         job_buf_parity;
    logic         cal_rd_en;
    logic [8:0]   cal_rd_addr;
    logic         cal_rd_valid;
    logic [29:0]  cal_rd_data;
    logic         cal_parity_err;
    logic         ph_start;
    logic [23:0]  ph_x;
    logic [23:0]  ph_y;
    logic         ph_done;
    logic [15:0]  ph_z;
    logic         beam_done;
    logic [15:0]  theta_m;
    logic [15:0]  phi_b;
    logic [15:0]  phi_d;
    logic [1:0]   beam_flags;
    logic         steer_parity_err;
    logic         range_start;
    logic [15:0]  range_dphi;
    logic [5:0]   range_dc;
    logic         range_done;
    logic [14:0]  range_cm;
    logic         fifo_write;
    logic [63:0]  fifo_word0;
    logic [63:0]  fifo_word1;
    logic         fifo_full;
    logic         report_dropped;
    logic         report_written;
    logic         report_store;
    logic         overrun_since_last;
    logic         lost_since_last;
    logic [63:0]  report_word0;
    logic         track_done;
    logic         track_parity_err;
    logic         clear_start;
    logic         clear_done;

    // Register and table access
    logic         reg_req;
    logic         reg_write;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_refused;
    logic         tbl_req;
    logic         tbl_steer;
    logic         tbl_write;
    logic [8:0]   tbl_addr;
    logic [30:0]  tbl_wdata;
    logic         tbl_ack;
    logic [31:0]  tbl_rdata;
    logic         cal_tbl_ack;
    logic [31:0]  cal_tbl_rdata;
    logic         steer_tbl_ack;
    logic [31:0]  steer_tbl_rdata;

    // Each table unit drives zero while it is not answering
    assign tbl_ack = cal_tbl_ack | steer_tbl_ack;
    assign tbl_rdata = cal_tbl_rdata | steer_tbl_rdata;

    // ========================================================================
    // Sample region
    // ========================================================================

    intake u_intake (
        .clk         (clk_sample),
        .rst_n       (rst_smp_sync_n),
        .smp_data    (smp_data),
        .smp_element (smp_element),
        .smp_window  (smp_window),
        .smp_half    (smp_half),
        .win_start   (win_start),
        .cfg_shift   (cfg_shift),
        .cfg_period  (cfg_period),
        .hs_stored   (hs_stored),
        .win_flushed (win_flushed),
        .hs_overflow (hs_overflow),
        .intake_busy (),
        .wr_en       (wr_en),
        .wr_element  (wr_element),
        .wr_hs       (wr_hs),
        .wr_data     (wr_data)
    );

    reply_buffer u_buffer (
        .clk            (clk_sample),
        .rst_n          (rst_smp_sync_n),
        .scan_en        (scan_en),
        .plant          (plant),
        .wr_en          (wr_en),
        .wr_element     (wr_element),
        .wr_hs          (wr_hs),
        .wr_data        (wr_data),
        .rd_en          (rd_en),
        .rd_addr        (rd_addr),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .buf_parity_err (buf_parity_err)
    );

    // ========================================================================
    // Correlator region
    // ========================================================================

    reference u_reference (
        .clk           (clk_correlator),
        .rst_n         (rst_smp_sync_n),
        .bit_valid     (bit_valid),
        .bit_value     (bit_value),
        .bit_first     (bit_first),
        .corr_start    (corr_start),
        .job_line_code (job_line_code),
        .level_next    (level_next),
        .nbits         (nbits),
        .hash          (hash),
        .level         (level)
    );

    correlator u_correlator (
        .clk          (clk_correlator),
        .rst_n        (rst_smp_sync_n),
        .corr_start   (corr_start),
        .job_h        (job_h),
        .level        (level),
        .level_next   (level_next),
        .rd_en        (rd_en),
        .rd_addr      (rd_addr),
        .rd_valid     (rd_valid),
        .rd_data      (rd_data),
        .y_valid      (y_valid),
        .y_half       (y_half),
        .y_element    (y_element),
        .y_i          (y_i),
        .y_q          (y_q),
        .corr_done    (corr_done),
        .corr_reading ()
    );

    calibration u_calibration (
        .clk            (clk_correlator),
        .rst_n          (rst_smp_sync_n),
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

    phase u_phase (
        .clk      (clk_correlator),
        .rst_n    (rst_smp_sync_n),
        .ph_start (ph_start),
        .ph_x     (ph_x),
        .ph_y     (ph_y),
        .ph_done  (ph_done),
        .ph_z     (ph_z)
    );

    // ========================================================================
    // Beam region
    // ========================================================================

    beam #(
        .LANES (LANES)
    ) u_beam (
        .clk              (clk_beam),
        .rst_n            (rst_smp_sync_n),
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

    // ========================================================================
    // Tracker region
    // ========================================================================

    range_unit u_range (
        .clk         (clk_tracker),
        .rst_n       (rst_smp_sync_n),
        .range_start (range_start),
        .range_dphi  (range_dphi),
        .range_dc    (range_dc),
        .range_done  (range_done),
        .range_cm    (range_cm)
    );

    tracker u_tracker (
        .clk              (clk_tracker),
        .rst_n            (rst_smp_sync_n),
        .scan_en          (scan_en),
        .plant            (plant),
        .beam_done        (beam_done),
        .theta_m          (theta_m),
        .phi_b            (phi_b),
        .phi_d            (phi_d),
        .beam_flags       (beam_flags),
        .job_channel      (job_channel),
        .job_index        (job_index),
        .job_identity     (job_identity),
        .job_alpha        (job_alpha),
        .job_beta         (job_beta),
        .job_h            (job_h),
        .job_buf_parity   (job_buf_parity),
        .range_start      (range_start),
        .range_dphi       (range_dphi),
        .range_dc         (range_dc),
        .range_done       (range_done),
        .range_cm         (range_cm),
        .fifo_write       (fifo_write),
        .fifo_word0       (fifo_word0),
        .fifo_word1       (fifo_word1),
        .fifo_full        (fifo_full),
        .track_done       (track_done),
        .track_parity_err (track_parity_err),
        .clear_start      (clear_start),
        .clear_done       (clear_done)
    );

    // Word 0 bits 33 and 32 come from the ungated lost-reply and overrun flags
    assign report_word0 = {fifo_word0[63:34], lost_since_last, overrun_since_last, fifo_word0[31:0]};

    report_fifo u_report (
        .clk             (clk_tracker),
        .rst_n           (rst_smp_sync_n),
        .rst_host_smp_n  (rst_host_smp_n),
        .fifo_write      (fifo_write),
        .fifo_word0      (report_word0),
        .fifo_word1      (fifo_word1),
        .fifo_full       (fifo_full),
        .report_dropped  (report_dropped),
        .report_written  (report_written),
        .report_store    (report_store),
        .clk_host        (clk_host_root),
        .rst_host_sync_n (rst_host_sync_n),
        .smp_flush       (smp_flush),
        .rpt_valid       (rpt_valid),
        .rpt_ready       (rpt_ready),
        .rpt_data        (rpt_data),
        .rpt_last        (rpt_last)
    );

    // ========================================================================
    // Ungated clk_smp
    // ========================================================================

    control u_control (
        .clk              (clk_smp_root),
        .rst_n            (rst_smp_sync_n),
        .smp_window       (smp_window),
        .smp_tag          (smp_tag),
        .smp_ready        (smp_ready),
        .dec_valid        (dec_valid),
        .dec_ready        (dec_ready),
        .dec_bit          (dec_bit),
        .dec_last         (dec_last),
        .dec_error        (dec_error),
        .dec_channel      (dec_channel),
        .dec_tag          (dec_tag),
        .win_start        (win_start),
        .cfg_shift        (cfg_shift),
        .cfg_period       (cfg_period),
        .hs_stored        (hs_stored),
        .win_flushed      (win_flushed),
        .hs_overflow      (hs_overflow),
        .plant            (plant),
        .bit_valid        (bit_valid),
        .bit_value        (bit_value),
        .bit_first        (bit_first),
        .nbits            (nbits),
        .hash             (hash),
        .corr_start       (corr_start),
        .job_h            (job_h),
        .job_line_code    (job_line_code),
        .buf_parity_err   (buf_parity_err),
        .corr_done        (corr_done),
        .job_channel      (job_channel),
        .job_index        (job_index),
        .job_identity     (job_identity),
        .job_alpha        (job_alpha),
        .job_beta         (job_beta),
        .job_buf_parity   (job_buf_parity),
        .cal_parity_err   (cal_parity_err),
        .steer_parity_err (steer_parity_err),
        .beam_done        (beam_done),
        .track_done       (track_done),
        .track_parity_err (track_parity_err),
        .report_written   (report_written),
        .report_dropped   (report_dropped),
        .report_store     (report_store),
        .overrun_since_last (overrun_since_last),
        .lost_since_last  (lost_since_last),
        .clear_start      (clear_start),
        .clear_done       (clear_done),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .reg_refused      (reg_refused),
        .tbl_req          (tbl_req),
        .tbl_steer        (tbl_steer),
        .tbl_write        (tbl_write),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack          (tbl_ack),
        .tbl_rdata        (tbl_rdata),
        .gate_sample      (gate_sample),
        .gate_correlator  (gate_correlator),
        .gate_beam        (gate_beam),
        .gate_tracker     (gate_tracker)
    );

    // ========================================================================
    // Register ring
    // ========================================================================

    ring_node u_ring (
        .clk_ring       (clk_ring_root),
        .rst_ring_n     (rst_ring_sync_n),
        .rst_smp_ring_n (rst_smp_ring_n),
        .clk_smp        (clk_smp_root),
        .rst_smp_n      (rst_smp_sync_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_start  (ring_in_start),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .ring_out_data  (ring_out_data),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_refused    (reg_refused)
    );

    // ========================================================================
    // Scan outputs
    // ========================================================================

    // The chains are empty here and are stitched in during layout
    scan_gate #(
        .WIDTH (16)
    ) u_scan_gate (
        .test_mode (test_mode),
        .chain_out (scan_in),
        .scan_out  (scan_out)
    );

endmodule
