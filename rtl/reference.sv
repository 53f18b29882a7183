// ============================================================================
// reference.sv    Bit store, EPC hash and reference level rebuild
// ============================================================================

module reference (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bit_valid,
    input  logic        bit_value,
    input  logic        bit_first,
    input  logic        corr_start,
    input  logic        job_line_code,
    input  logic        level_next,
    output logic [9:0]  nbits,
    output logic [23:0] hash,
    output logic        level
);

    localparam logic [23:0] CRC_POLY = 24'h864cfb;
    localparam logic [23:0] CRC_INIT = 24'hb704ce;

    // Bit i is the level of preamble half-symbol i (1 is +1)
    localparam logic [15:0] FM0_PREAMBLE = 16'b0000_0010_0100_1011;

    // Bit i is Miller preamble bit i, sent after the pilot
    localparam logic [5:0] MILLER_BITS = 6'b111010;

    // ========================================================================
    // Bit count, hash and store
    // ========================================================================

    // bit_first restarts the reply, also when it comes without a bit
    logic [9:0]  count_base;
    logic [23:0] crc_base;
    logic [23:0] crc_next;
    logic [127:0] store;

    assign count_base = bit_first ? 10'd0 : nbits;
    assign crc_base = bit_first ? CRC_INIT : hash;
    assign crc_next = {crc_base[22:0], 1'b0} ^ ((crc_base[23] ^ bit_value) ? CRC_POLY : 24'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nbits <= 10'd0;
            hash <= 24'd0;
        end else if (bit_valid) begin
            nbits <= count_base + {9'd0, (count_base != 10'h3ff)};
            hash <= crc_next;
        end else if (bit_first) begin
            nbits <= 10'd0;
            hash <= CRC_INIT;
        end
    end

    always_ff @(posedge clk) begin
        if (bit_valid && count_base[9:7] == 3'd0) begin
            store[count_base[6:0]] <= bit_value;
        end
    end

    // ========================================================================
    // Bit fetch
    // ========================================================================

    // The bit after the current one is fetched a cycle ahead, so an advance
    // into a new bit needs no store read.
    logic [2:0] next_pre_q;
    logic [7:0] next_data_q;
    logic       next_bit_q;
    logic       fetch;

    always_comb begin
        if (next_pre_q < 3'd6) begin
            fetch = MILLER_BITS[next_pre_q];
        end else if ({2'd0, next_data_q} < nbits) begin
            fetch = store[next_data_q[6:0]];
        end else begin
            fetch = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        next_bit_q <= fetch;
    end

    // ========================================================================
    // Level sequence
    // ========================================================================

    logic       bits_q;
    logic [3:0] const_index_q;
    logic       second_q;
    logic       bit_q;
    logic       enter_flip;
    logic       preamble_end;

    assign preamble_end = job_line_code ? (const_index_q == 4'd7) : (const_index_q == 4'd11);

    // Level change at the first half of a bit, bit_q still holding the
    // previous bit
    assign enter_flip = job_line_code ? (~next_bit_q & ~bit_q) : 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 1'b1;
            bits_q <= 1'b0;
            const_index_q <= 4'd0;
            second_q <= 1'b0;
            bit_q <= 1'b1;
            next_pre_q <= 3'd6;
            next_data_q <= 8'd0;
        end else if (corr_start) begin
            level <= 1'b1;
            bits_q <= 1'b0;
            const_index_q <= 4'd0;
            second_q <= 1'b0;
            bit_q <= 1'b1;
            next_pre_q <= job_line_code ? 3'd0 : 3'd6;
            next_data_q <= 8'd0;
        end else if (level_next) begin
            if (bits_q && !second_q) begin
                second_q <= 1'b1;
                level <= level ^ (job_line_code ? bit_q : ~bit_q);
            end else if (bits_q || preamble_end) begin
                bits_q <= 1'b1;
                second_q <= 1'b0;
                level <= level ^ enter_flip;
                bit_q <= next_bit_q;
                if (next_pre_q < 3'd6) begin
                    next_pre_q <= next_pre_q + 3'd1;
                end else begin
                    next_data_q <= next_data_q + 8'd1;
                end
            end else begin
                const_index_q <= const_index_q + 4'd1;
                level <= job_line_code | FM0_PREAMBLE[const_index_q + 4'd1];
            end
        end
    end

endmodule
