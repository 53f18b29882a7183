// ============================================================================
// m98_pair.sv    Tracker and range unit, for the proof of mutant 98
// ============================================================================

// The range unit answers the tracker as in aosta_tle. Every other input of
// the tracker is a port here, and the track SRAMs are cut out by the proof,
// so their read data are free as well.
module m98_pair (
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
    output logic        range_done,
    output logic [14:0] range_cm,

    output logic        fifo_write,
    output logic [63:0] fifo_word0,
    output logic [63:0] fifo_word1,
    input  logic        fifo_full,

    output logic        track_done,
    output logic        track_parity_err,
    input  logic        clear_start,
    output logic        clear_done
);

    tracker u_tracker (.*);

    range_unit u_range (
        .clk         (clk),
        .rst_n       (rst_n),
        .range_start (range_start),
        .range_dphi  (range_dphi),
        .range_dc    (range_dc),
        .range_done  (range_done),
        .range_cm    (range_cm)
    );

    // The flag that mutant 98 no longer clears in DECIDE is never set
    always_comb begin
        range_waiting_low: assert (!u_tracker.range_waiting);
    end

endmodule
