// ============================================================================
// m94_unit.sv    Tracker region with its gate and reset, for mutant 94
// ============================================================================

// The clock mux, the reset synchronizer and the tracker gate are those of
// u_clocks. The gate enable is the register of u_control that the reset
// sets, and its next value is free. Every input of the tracker is a port, and
// the track SRAMs are cut out by the proof, so their read data are free.
module m94_unit #(
    parameter bit TEST_MODE = 0
) (
    input  logic        clk_smp,
    input  logic        clk_scan,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        rst_smp_n,
    input  logic        gate_next,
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

    output logic        fifo_write,
    output logic [63:0] fifo_word0,
    output logic [63:0] fifo_word1,
    input  logic        fifo_full,

    output logic        track_done,
    output logic        track_parity_err,
    input  logic        clear_start,
    output logic        clear_done,

    output logic        done_settled
);

    logic clk_smp_root;
    logic rst_smp_sync_n;
    logic gate_tracker_q;
    logic clk_tracker;

    logic        range_start;
    logic [15:0] range_dphi;
    logic [5:0]  range_dc;
    logic        range_done;
    logic [14:0] range_cm;

    clock_mux u_mux_smp (
        .clk_func    (clk_smp),
        .clk_test    (clk_scan),
        .select_test (test_mode),
        .clk_out     (clk_smp_root)
    );

    reset_sync u_reset_smp (
        .clk       (clk_smp_root),
        .rst_in_n  (rst_smp_n),
        .test_mode (test_mode),
        .rst_out_n (rst_smp_sync_n)
    );

    always_ff @(posedge clk_smp_root or negedge rst_smp_sync_n) begin
        if (!rst_smp_sync_n) begin
            gate_tracker_q <= 1'b1;
        end else begin
            gate_tracker_q <= gate_next;
        end
    end

    clock_gate u_gate_tracker (
        .clk         (clk_smp_root),
        .enable      (gate_tracker_q),
        .test_enable (scan_en),
        .gated_clk   (clk_tracker)
    );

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

    // Both clocks start low, so that the gate latch starts open and the two
    // copies see the same tracker clock from the first step
    clocks_low u_start (
        .clk_smp  (clk_smp),
        .clk_scan (clk_scan)
    );

    // One mode for the whole run
    always_comb begin
        mode_held: assume (test_mode == TEST_MODE);
    end

    // range_done may differ only from a reset to the first clk_smp edge
    // after it, and every such edge reaches the tracker region
    assign done_settled = (u_reset_smp.stage1 | u_reset_smp.stage2) & range_done;

    always_comb begin
        stages_in_order: assert (u_reset_smp.stage1 || !u_reset_smp.stage2);
    end

endmodule
