// ============================================================================
// reply_buffer.sv    Reply banks B0 to B3 with parity and capture
// ============================================================================

module reply_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   plant,
    input  logic         wr_en,
    input  logic [2:0]   wr_element,
    input  logic [7:0]   wr_hs,
    input  logic [29:0]  wr_data,
    input  logic         rd_en,
    input  logic [8:0]   rd_addr,
    output logic         rd_valid,
    output logic [119:0] rd_data,
    output logic         buf_parity_err
);

    // ========================================================================
    // Write port
    // ========================================================================

    logic [3:0]  write_enable;
    logic [8:0]  write_addr;
    logic [31:0] write_word;
    logic        parity;

    assign write_enable = {4{wr_en}} & (4'd1 << wr_element[2:1]);
    assign write_addr = {wr_hs, wr_element[0]};
    assign parity = (^wr_data) ^ plant[0];
    assign write_word = {parity, 1'b0, wr_data};

    // ========================================================================
    // Banks
    // ========================================================================

    logic [31:0] bank_rdata [4];

    sram_2k u_bank0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .port0_enable (write_enable[0]),
        .port0_write  (1'b1),
        .port0_addr   (write_addr),
        .port0_wdata  (write_word),
        .port0_rdata  (),
        .port1_enable (rd_en),
        .port1_addr   (rd_addr),
        .port1_rdata  (bank_rdata[0])
    );

    sram_2k u_bank1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .port0_enable (write_enable[1]),
        .port0_write  (1'b1),
        .port0_addr   (write_addr),
        .port0_wdata  (write_word),
        .port0_rdata  (),
        .port1_enable (rd_en),
        .port1_addr   (rd_addr),
        .port1_rdata  (bank_rdata[1])
    );

    sram_2k u_bank2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .port0_enable (write_enable[2]),
        .port0_write  (1'b1),
        .port0_addr   (write_addr),
        .port0_wdata  (write_word),
        .port0_rdata  (),
        .port1_enable (rd_en),
        .port1_addr   (rd_addr),
        .port1_rdata  (bank_rdata[2])
    );

    sram_2k u_bank3 (
        .clk          (clk),
        .scan_en      (scan_en),
        .port0_enable (write_enable[3]),
        .port0_write  (1'b1),
        .port0_addr   (write_addr),
        .port0_wdata  (write_word),
        .port0_rdata  (),
        .port1_enable (rd_en),
        .port1_addr   (rd_addr),
        .port1_rdata  (bank_rdata[3])
    );

    // ========================================================================
    // Read capture and parity
    // ========================================================================

    // Read data settles after the falling edge, so the capture registers
    // load every cycle with nothing between dout and their inputs.
    logic [31:0] capture [4];
    logic [3:0]  word_error;
    logic        rd_pending;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            capture[b] <= bank_rdata[b];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_pending <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            rd_pending <= rd_en;
            rd_valid <= rd_pending;
        end
    end

    parity_check u_check0 (
        .word  (capture[0]),
        .error (word_error[0])
    );

    parity_check u_check1 (
        .word  (capture[1]),
        .error (word_error[1])
    );

    parity_check u_check2 (
        .word  (capture[2]),
        .error (word_error[2])
    );

    parity_check u_check3 (
        .word  (capture[3]),
        .error (word_error[3])
    );

    assign buf_parity_err = rd_valid & (|word_error);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            rd_data[30 * b +: 30] = capture[b][29:0];
        end
    end

endmodule
