// ============================================================================
// report_fifo.sv    Report FIFO of four pairs into clk_host
// ============================================================================

module report_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_host_smp_n,
    input  logic        fifo_write,
    input  logic [63:0] fifo_word0,
    input  logic [63:0] fifo_word1,
    output logic        fifo_full,
    output logic        report_dropped,
    output logic        report_written,
    output logic        report_store,

    input  logic        clk_host,
    input  logic        rst_host_sync_n,
    input  logic        smp_flush,
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [63:0] rpt_data,
    output logic        rpt_last
);

    // ========================================================================
    // Write side, clk_smp
    // ========================================================================

    logic [63:0] first_word [4];
    logic [63:0] second_word [4];
    logic [2:0]  write_count;
    logic [2:0]  write_count_next;
    logic [2:0]  write_gray;
    logic [2:0]  read_gray;
    logic [2:0]  read_gray_smp;

    // Host reset seen in clk_smp, as a registered copy, so that store and
    // the full flag change only at clock edges. Reports are taken from the
    // cycle after its release, and the pointers are zero while it is
    // asserted, so the FIFO is not full and a report offered then is dropped.
    logic host_ready;
    logic store;

    always_ff @(posedge clk) begin
        host_ready <= rst_host_smp_n;
    end

    assign store = fifo_write & host_ready;
    assign report_store = store;

    // Pair storage
    always_ff @(posedge clk) begin
        if (store) begin
            first_word[write_count[1:0]] <= fifo_word0;
            second_word[write_count[1:0]] <= fifo_word1;
        end
    end

    // Write pointer, cleared only by the host reset
    assign write_count_next = write_count + 3'd1;

    always_ff @(posedge clk or negedge rst_host_smp_n) begin
        if (!rst_host_smp_n) begin
            write_count <= 3'd0;
            write_gray <= 3'd0;
        end else if (store) begin
            write_count <= write_count_next;
            write_gray <= write_count_next ^ (write_count_next >> 1);
        end
    end

    sync_2ff #(
        .WIDTH (3)
    ) u_read_sync (
        .clk   (clk),
        .rst_n (rst_host_smp_n),
        .d     (read_gray),
        .q     (read_gray_smp)
    );

    // The pointers clear on the host reset between clock edges, so the
    // tracker takes the full flag from a register
    always_ff @(posedge clk) begin
        fifo_full <= write_gray == {~read_gray_smp[2:1], read_gray_smp[0]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_written <= 1'b0;
            report_dropped <= 1'b0;
        end else begin
            report_written <= store;
            report_dropped <= fifo_write & ~host_ready;
        end
    end

    // ========================================================================
    // Read side, clk_host
    // ========================================================================

    logic [2:0]  write_gray_host;
    logic [2:0]  write_count_host;
    logic [2:0]  read_count;
    logic [2:0]  read_count_next;
    logic        fifo_empty;
    logic        stage_free;
    logic        load;
    logic        advance;
    logic        finish;
    logic [63:0] held_word;

    sync_2ff #(
        .WIDTH (3)
    ) u_write_sync (
        .clk   (clk_host),
        .rst_n (rst_host_sync_n),
        .d     (write_gray),
        .q     (write_gray_host)
    );

    assign write_count_host[2] = write_gray_host[2];
    assign write_count_host[1] = ^write_gray_host[2:1];
    assign write_count_host[0] = ^write_gray_host[2:0];

    assign fifo_empty = read_gray == write_gray_host;
    assign stage_free = ~rpt_valid | (rpt_last & rpt_ready);
    assign load = ~smp_flush & ~fifo_empty & stage_free;
    assign advance = rpt_valid & ~rpt_last & rpt_ready;
    assign finish = rpt_valid & rpt_last & rpt_ready;
    assign read_count_next = read_count + 3'd1;

    // Read pointer. A flush takes the synchronized write pointer, which can
    // move the Gray code by more than one step. The write side can then see a
    // wrong read pointer for a cycle, but it writes nothing until the track
    // table clear after rst_smp_n has finished, long after the flush.
    always_ff @(posedge clk_host or negedge rst_host_sync_n) begin
        if (!rst_host_sync_n) begin
            read_count <= 3'd0;
            read_gray <= 3'd0;
        end else if (smp_flush) begin
            read_count <= write_count_host;
            read_gray <= write_gray_host;
        end else if (load) begin
            read_count <= read_count_next;
            read_gray <= read_count_next ^ (read_count_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    // A whole pair is loaded at once, so the slot is free as soon as the read
    // pointer moves, and a flush leaves a loaded report to finish.
    always_ff @(posedge clk_host or negedge rst_host_sync_n) begin
        if (!rst_host_sync_n) begin
            rpt_valid <= 1'b0;
            rpt_last <= 1'b0;
            rpt_data <= 64'd0;
        end else if (load) begin
            rpt_valid <= 1'b1;
            rpt_last <= 1'b0;
            rpt_data <= first_word[read_count[1:0]];
        end else if (advance) begin
            rpt_last <= 1'b1;
            rpt_data <= held_word;
        end else if (finish) begin
            rpt_valid <= 1'b0;
            rpt_last <= 1'b0;
        end
    end

    always_ff @(posedge clk_host) begin
        if (load) begin
            held_word <= second_word[read_count[1:0]];
        end
    end

endmodule
