// ============================================================================
// clocks.sv    Clock muxes, regional gates and reset synchronizers
// ============================================================================

module clocks (
    input  logic clk_smp,
    input  logic clk_host,
    input  logic clk_ring,
    input  logic clk_scan,
    input  logic test_mode,
    input  logic scan_en,
    input  logic rst_smp_n,
    input  logic rst_host_n,
    input  logic rst_ring_n,

    input  logic gate_sample,
    input  logic gate_correlator,
    input  logic gate_beam,
    input  logic gate_tracker,

    output logic clk_smp_root,
    output logic clk_sample,
    output logic clk_correlator,
    output logic clk_beam,
    output logic clk_tracker,
    output logic clk_host_root,
    output logic clk_ring_root,

    output logic rst_smp_sync_n,
    output logic rst_smp_ring_n,
    output logic rst_host_sync_n,
    output logic rst_host_smp_n,
    output logic rst_ring_sync_n,
    output logic smp_flush
);

    // ========================================================================
    // Clock selection
    // ========================================================================

    clock_mux u_mux_smp (
        .clk_func    (clk_smp),
        .clk_test    (clk_scan),
        .select_test (test_mode),
        .clk_out     (clk_smp_root)
    );

    clock_mux u_mux_host (
        .clk_func    (clk_host),
        .clk_test    (clk_scan),
        .select_test (test_mode),
        .clk_out     (clk_host_root)
    );

    clock_mux u_mux_ring (
        .clk_func    (clk_ring),
        .clk_test    (clk_scan),
        .select_test (test_mode),
        .clk_out     (clk_ring_root)
    );

    // ========================================================================
    // Regional gates
    // ========================================================================

    clock_gate u_gate_sample (
        .clk         (clk_smp_root),
        .enable      (gate_sample),
        .test_enable (scan_en),
        .gated_clk   (clk_sample)
    );

    clock_gate u_gate_correlator (
        .clk         (clk_smp_root),
        .enable      (gate_correlator),
        .test_enable (scan_en),
        .gated_clk   (clk_correlator)
    );

    clock_gate u_gate_beam (
        .clk         (clk_smp_root),
        .enable      (gate_beam),
        .test_enable (scan_en),
        .gated_clk   (clk_beam)
    );

    clock_gate u_gate_tracker (
        .clk         (clk_smp_root),
        .enable      (gate_tracker),
        .test_enable (scan_en),
        .gated_clk   (clk_tracker)
    );

    // ========================================================================
    // Reset synchronizers
    // ========================================================================

    reset_sync u_reset_smp (
        .clk       (clk_smp_root),
        .rst_in_n  (rst_smp_n),
        .test_mode (test_mode),
        .rst_out_n (rst_smp_sync_n)
    );

    reset_sync u_reset_smp_ring (
        .clk       (clk_ring_root),
        .rst_in_n  (rst_smp_n),
        .test_mode (test_mode),
        .rst_out_n (rst_smp_ring_n)
    );

    reset_sync u_reset_host (
        .clk       (clk_host_root),
        .rst_in_n  (rst_host_n),
        .test_mode (test_mode),
        .rst_out_n (rst_host_sync_n)
    );

    reset_sync u_reset_host_smp (
        .clk       (clk_smp_root),
        .rst_in_n  (rst_host_n),
        .test_mode (test_mode),
        .rst_out_n (rst_host_smp_n)
    );

    reset_sync u_reset_ring (
        .clk       (clk_ring_root),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (rst_ring_sync_n)
    );

    // ========================================================================
    // FIFO flush into clk_host
    // ========================================================================

    // rst_smp_n is sampled as data, so the read side flushes synchronously
    // to clk_host. The synchronizer clears to no flush, so a report written
    // just after a host reset is not flushed. Test mode holds the flush off.
    logic smp_in_reset;
    logic flush_level;

    assign smp_in_reset = ~rst_smp_n;

    sync_2ff #(
        .WIDTH (1)
    ) u_sync_flush (
        .clk   (clk_host_root),
        .rst_n (rst_host_sync_n),
        .d     (smp_in_reset),
        .q     (flush_level)
    );

    assign smp_flush = flush_level & ~test_mode;

endmodule
