// ============================================================================
// m96_unit.sv    Intake with its clock gate and reset, for mutant 96
// ============================================================================

// The clock mux, the reset synchronizer and the sample gate are those of
// u_clocks. Of the gate enable only the term that the reset sets is kept
// (sample_hold of u_control), and its next value and the window terms are
// free.
module m96_unit #(
    parameter bit TEST_MODE = 0
) (
    input  logic        clk_smp,
    input  logic        clk_scan,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        rst_smp_n,
    input  logic        window_terms,
    input  logic        hold_next,

    input  logic [23:0] smp_data,
    input  logic [2:0]  smp_element,
    input  logic        smp_window,
    input  logic        smp_half,
    input  logic        win_start,
    input  logic [2:0]  cfg_shift,
    input  logic [9:0]  cfg_period,
    output logic [8:0]  hs_stored,
    output logic        win_flushed,
    output logic        hs_overflow,
    output logic        intake_busy,
    output logic        wr_en,
    output logic [2:0]  wr_element,
    output logic [7:0]  wr_hs,
    output logic [29:0] wr_data,

    output logic        emit_settled
);

    logic clk_smp_root;
    logic rst_smp_sync_n;
    logic sample_hold;
    logic gate_sample;
    logic clk_sample;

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
            sample_hold <= 1'b1;
        end else begin
            sample_hold <= hold_next;
        end
    end

    assign gate_sample = window_terms | sample_hold;

    clock_gate u_gate_sample (
        .clk         (clk_smp_root),
        .enable      (gate_sample),
        .test_enable (scan_en),
        .gated_clk   (clk_sample)
    );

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
        .intake_busy (intake_busy),
        .wr_en       (wr_en),
        .wr_element  (wr_element),
        .wr_hs       (wr_hs),
        .wr_data     (wr_data)
    );

    // One mode for the whole run
    always_comb begin
        mode_held: assume (test_mode == TEST_MODE);
    end

    // s1_emit may differ only from a reset to the first clk_smp edge after
    // it, and every such edge reaches the intake
    assign emit_settled = (u_reset_smp.stage1 | u_reset_smp.stage2) & u_intake.s1_emit;

    always_comb begin
        stages_in_order: assert (u_reset_smp.stage1 || !u_reset_smp.stage2);
    end

endmodule
