// ============================================================================
// ring_node.sv    Register ring node and request handshake to clk_smp
// ============================================================================

module ring_node (
    input  logic        clk_ring,
    input  logic        rst_ring_n,
    input  logic        rst_smp_ring_n,
    input  logic        clk_smp,
    input  logic        rst_smp_n,

    input  logic        ring_in_valid,
    input  logic        ring_in_start,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_start,
    output logic [7:0]  ring_out_data,

    output logic        reg_req,
    output logic        reg_write,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    input  logic        reg_refused
);

    localparam logic [7:0] NODE_ADDRESS  = 8'h01;
    localparam logic [3:0] COMMAND_WRITE = 4'h1;
    localparam logic [3:0] COMMAND_READ  = 4'h2;
    localparam logic [3:0] COMMAND_FETCH = 4'h3;

    // Byte position 8 stands for every byte after the eighth, and for bytes
    // outside a frame
    localparam logic [3:0] PAST_FRAME    = 4'd8;

    // ========================================================================
    // Handshake state, clk_ring
    // ========================================================================

    // Cleared only by rst_smp_n, so that rst_ring_n alone neither repeats
    // nor loses an issued request. smp_alive is the registered copy of that
    // reset, and the handshake state clears from it at a clock edge, so that
    // the frame decode of the other reset never sees it change between edges.
    logic request_toggle;
    logic issued;
    logic smp_alive;
    logic ack_level;
    logic pending;
    logic issue;
    logic issue_q;

    always_ff @(posedge clk_ring) begin
        smp_alive <= rst_smp_ring_n;
    end

    always_ff @(posedge clk_ring) begin
        if (!smp_alive) begin
            request_toggle <= 1'b0;
            issued <= 1'b0;
        end else if (issue_q) begin
            request_toggle <= ~request_toggle;
            issued <= 1'b1;
        end
    end

    logic ack_toggle;

    sync_2ff #(
        .WIDTH      (1),
        .SYNC_CLEAR (1'b1)
    ) u_ack_sync (
        .clk   (clk_ring),
        .rst_n (smp_alive),
        .d     (ack_toggle),
        .q     (ack_level)
    );

    assign pending = (request_toggle ^ ack_level) | issue_q;

    // ========================================================================
    // Frame decode, clk_ring
    // ========================================================================

    logic [3:0] byte_count;
    logic [3:0] position;
    logic       addressed;
    logic       accepted;
    logic       fetching;
    logic       fetch_valid;
    logic       queued;
    logic       result_valid;
    logic       result_refused;
    logic [31:0] result_data;

    assign position = ring_in_start ? 4'd0 : byte_count;
    assign result_valid = issued & ~pending & ~queued;

    // Response to byte 1
    logic [3:0] command;
    logic       command_access;
    logic       command_fetch;
    logic       refuse;
    logic       taken;
    logic [3:0] response;

    assign command = ring_in_data[3:0];
    assign command_access = (command == COMMAND_WRITE) | (command == COMMAND_READ);
    assign command_fetch = command == COMMAND_FETCH;
    assign refuse = command_access & (queued | ~smp_alive);
    assign taken = (command_access & ~refuse) | command_fetch;
    assign response = {taken, refuse, command_fetch & result_valid, command_fetch & result_valid & result_refused};

    logic byte0;
    logic byte1;
    logic byte7;

    assign byte0 = ring_in_valid & (position == 4'd0);
    assign byte1 = ring_in_valid & (position == 4'd1) & addressed;
    assign byte7 = ring_in_valid & (position == 4'd7) & accepted;

    always_ff @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            byte_count <= PAST_FRAME;
            addressed <= 1'b0;
            accepted <= 1'b0;
            fetching <= 1'b0;
            fetch_valid <= 1'b0;
        end else begin
            if (ring_in_valid) begin
                byte_count <= (position == PAST_FRAME) ? PAST_FRAME : position + 4'd1;
            end

            if (byte0) begin
                addressed <= ring_in_data == NODE_ADDRESS;
                accepted <= 1'b0;
                fetching <= 1'b0;
            end else if (byte1) begin
                accepted <= command_access & ~refuse;
                fetching <= command_fetch;
                fetch_valid <= result_valid;
            end else if (byte7) begin
                accepted <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Request assembly and issue, clk_ring
    // ========================================================================

    // Bytes of an accepted frame are assembled apart from the held request,
    // because the next frame arrives before the previous request has been
    // acknowledged. An assembled request that finds one still pending
    // after byte 7 waits for it, and frames are refused while it waits.
    logic        frame_write;
    logic [15:0] frame_addr;
    logic [31:0] frame_data;
    logic        want_issue;

    // rst_ring_n clears the byte decode between clock edges, so the last
    // byte and the decision that byte 7 was taken each go into one register
    // first. The last byte is captured in every cycle and written into the
    // frame a cycle later, only when that decision is set.
    logic [7:0]  last_byte;
    logic        take7_q;

    always_ff @(posedge clk_ring) begin
        last_byte <= ring_in_data;
        take7_q <= byte7;
    end

    always_ff @(posedge clk_ring) begin
        if (take7_q) begin
            frame_data[7:0] <= last_byte;
        end
    end

    always_ff @(posedge clk_ring) begin
        if (byte1 && command_access && !refuse) begin
            frame_write <= command == COMMAND_WRITE;
        end
        if (ring_in_valid && accepted) begin
            case (position)
                4'd2:    frame_addr[15:8] <= ring_in_data;
                4'd3:    frame_addr[7:0] <= ring_in_data;
                4'd4:    frame_data[31:24] <= ring_in_data;
                4'd5:    frame_data[23:16] <= ring_in_data;
                4'd6:    frame_data[15:8] <= ring_in_data;
                default: ;
            endcase
        end
    end

    assign want_issue = take7_q | queued;
    assign issue = want_issue & ~pending & smp_alive;

    // One register takes the issue decision, and the toggle and the held
    // request load from it a cycle later. A reset that lands at the decision
    // edge then issues the whole request or none of it.
    always_ff @(posedge clk_ring) begin
        issue_q <= issue;
    end

    always_ff @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            queued <= 1'b0;
        end else begin
            queued <= want_issue & ~issue & smp_alive;
        end
    end

    // Held request, stable from the toggle until the acknowledge returns
    logic        held_write;
    logic [15:0] held_addr;
    logic [31:0] held_data;

    always_ff @(posedge clk_ring) begin
        if (issue_q) begin
            held_write <= frame_write;
            held_addr <= frame_addr;
            held_data <= frame_data;
        end
    end

    // ========================================================================
    // Forwarded bytes, clk_ring
    // ========================================================================

    logic [7:0] result_byte;
    logic [7:0] out_data_next;

    always_comb begin
        case (position)
            4'd4:    result_byte = result_data[31:24];
            4'd5:    result_byte = result_data[23:16];
            4'd6:    result_byte = result_data[15:8];
            default: result_byte = result_data[7:0];
        endcase
    end

    always_comb begin
        if (byte1) begin
            out_data_next = {response, ring_in_data[3:0]};
        end else if (ring_in_valid && fetching && position >= 4'd4 && position <= 4'd7) begin
            out_data_next = fetch_valid ? result_byte : 8'd0;
        end else begin
            out_data_next = ring_in_data;
        end
    end

    always_ff @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            ring_out_valid <= 1'b0;
            ring_out_start <= 1'b0;
            ring_out_data <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_start <= ring_in_start;
            ring_out_data <= out_data_next;
        end
    end

    // ========================================================================
    // Request execution, clk_smp
    // ========================================================================

    logic request_level;
    logic request_seen;
    logic busy;
    logic smp_reset_q_n;

    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk_smp),
        .rst_n (rst_smp_n),
        .d     (request_toggle),
        .q     (request_level)
    );

    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            request_seen <= 1'b0;
            busy <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            if (request_level != request_seen && !busy) begin
                request_seen <= request_level;
                busy <= 1'b1;
            end else if (reg_ack && busy) begin
                busy <= 1'b0;
                ack_toggle <= request_seen;
            end
        end
    end

    // reg_req enables loads across the engine, so it clears from a
    // registered copy of the reset and changes only at clock edges
    always_ff @(posedge clk_smp) begin
        smp_reset_q_n <= rst_smp_n;
    end

    always_ff @(posedge clk_smp) begin
        if (!smp_reset_q_n) begin
            reg_req <= 1'b0;
        end else begin
            reg_req <= (request_level != request_seen) && !busy;
        end
    end

    // The result has no reset. clk_ring reads it only while issued shows a
    // completed request, and a reset must not change it under a fetch.
    always_ff @(posedge clk_smp) begin
        if (reg_ack && busy) begin
            result_data <= reg_rdata;
            result_refused <= reg_refused;
        end
    end

    // Held in clk_ring and qualified by reg_req
    assign reg_write = held_write;
    assign reg_addr = held_addr;
    assign reg_wdata = held_data;

endmodule
