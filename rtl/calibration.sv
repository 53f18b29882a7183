// ============================================================================
// calibration.sv    Calibration table, read capture and parity
// ============================================================================

module calibration (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  plant,
    input  logic        cal_rd_en,
    input  logic [8:0]  cal_rd_addr,
    output logic        cal_rd_valid,
    output logic [29:0] cal_rd_data,
    output logic        cal_parity_err,
    input  logic        tbl_req,
    input  logic        tbl_steer,
    input  logic        tbl_write,
    input  logic [8:0]  tbl_addr,
    input  logic [30:0] tbl_wdata,
    output logic        tbl_ack,
    output logic [31:0] tbl_rdata
);

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    logic        access;
    logic [31:0] table_word;

    assign access = tbl_req & ~tbl_steer;
    assign table_word = {(^tbl_wdata) ^ plant[1], tbl_wdata};

    // ------------------------------------------------------------------------
    // Table memory
    // ------------------------------------------------------------------------

    logic [31:0] port0_rdata;
    logic [31:0] port1_rdata;

    sram_2k u_table (
        .clk          (clk),
        .scan_en      (scan_en),
        .port0_enable (access),
        .port0_write  (tbl_write),
        .port0_addr   (tbl_addr),
        .port0_wdata  (table_word),
        .port0_rdata  (port0_rdata),
        .port1_enable (cal_rd_en),
        .port1_addr   (cal_rd_addr),
        .port1_rdata  (port1_rdata)
    );

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    logic [31:0] capture0;
    logic [31:0] capture1;

    always_ff @(posedge clk) begin
        capture0 <= port0_rdata;
        capture1 <= port1_rdata;
    end

    logic access_pending;
    logic access_done;
    logic table_read_pending;
    logic table_read_done;
    logic read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_pending <= 1'b0;
            access_done <= 1'b0;
            table_read_pending <= 1'b0;
            table_read_done <= 1'b0;
            read_pending <= 1'b0;
            cal_rd_valid <= 1'b0;
        end else begin
            access_pending <= access;
            access_done <= access_pending;
            table_read_pending <= access & ~tbl_write;
            table_read_done <= table_read_pending;
            read_pending <= cal_rd_en;
            cal_rd_valid <= read_pending;
        end
    end

    assign cal_rd_data = capture1[29:0];
    assign tbl_ack = access_done;
    assign tbl_rdata = table_read_done ? capture0 : 32'd0;

    // ------------------------------------------------------------------------
    // Parity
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

    assign cal_parity_err = (table_read_done & error0) | (cal_rd_valid & error1);

endmodule
