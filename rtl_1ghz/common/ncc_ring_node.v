// Configuration ring node
//
// The node collects a four-byte frame and sends it on, with the hop count of
// a write or read lowered by one. A write or read whose hop count is 0 is
// performed here instead: it crosses into the clk domain by a four-phase
// request and acknowledge, and leaves as an acknowledge or read response. A
// finished frame goes straight into the output shift register when that is
// free, so frames pass at one byte a cycle while in_ready comes from flops.

module ncc_ring_node (
    input         ring_clk,
    input         ring_rst_n,
    input         in_valid,
    input  [7:0]  in_data,
    output        in_ready,
    output        out_valid,
    output [7:0]  out_data,
    input         out_ready,
    input         clk,
    input         rst_n,
    output        reg_req,
    output        reg_write,
    output [7:0]  reg_addr,
    output [15:0] reg_wdata,
    input  [15:0] reg_rdata
);

    // ring domain state
    reg  [1:0]  count;
    reg  [23:0] head;
    reg  [7:0]  tail;
    reg         held;
    reg  [31:0] out_frame;
    reg  [1:0]  out_count;
    reg         out_busy;
    reg         request;
    reg         silent;
    reg  [2:0]  recent;
    reg         cross_read;
    reg  [7:0]  cross_addr;
    reg  [15:0] cross_data;

    // clk domain state
    reg         acknowledge;
    reg  [15:0] read_data;
    reg  [3:0]  up_count;
    reg         clk_ready;

    wire        clk_up;
    wire        ack_seen;
    reg         ack_taken;
    wire        request_seen;

    // synchronizers
    ncc_sync_bit #(.RESET_VALUE(1'b0)) u_sync_clk_up (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (clk_ready),
        .q     (clk_up)
    );

    // Reset to 1 so that after a ring reset no frame is taken until the clk
    // side has dropped an acknowledge left from before the reset.
    ncc_sync_bit #(.RESET_VALUE(1'b1)) u_sync_ack (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (ack_seen)
    );

    ncc_sync_bit #(.RESET_VALUE(1'b0)) u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // input side
    wire busy = request | ack_seen | ack_taken;

    assign in_ready = ring_rst_n & clk_up & ~busy & ~held;

    wire        accept = in_valid & in_ready;
    wire        last_byte = accept & (count == 2'd3);
    wire        frame_valid = held | last_byte;
    wire [31:0] frame = held ? {head, tail} : {head, in_data};
    wire [1:0]  command = frame[31:30];
    wire [5:0]  hop = frame[29:24];
    wire        perform = ~command[1] & (hop == 6'd0);

    // outgoing frame
    wire [5:0]  hop_next = command[1] ? hop : hop - 6'd1;
    wire [31:0] forward_frame = {command, hop_next, frame[23:0]};
    wire [15:0] response_data = cross_read ? read_data : cross_data;
    wire [31:0] response_frame = {1'b1, cross_read, 6'd0, cross_addr, response_data};

    // output side
    wire out_free = ~out_busy | (out_ready & (out_count == 2'd3));
    wire response_load = request & ~silent & ack_taken & clk_up & out_free;
    wire silent_done = request & silent & ack_taken & clk_up;
    wire redo = ~request & (recent != 3'd0) & ~clk_up;
    wire forward_load = frame_valid & ~perform & out_free & ~response_load;
    wire start = frame_valid & perform;

    assign out_valid = out_busy;
    assign out_data = out_frame[31:24];

    // assembly
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            count <= 2'd0;
            held <= 1'b0;
        end else begin
            if (accept)
                count <= count + 2'd1;
            if (last_byte & ~perform & ~forward_load)
                held <= 1'b1;
            else if (forward_load)
                held <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (accept & (count != 2'd3))
            head <= {head[15:0], in_data};
        if (last_byte)
            tail <= in_data;
    end

    // output shift register
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_busy <= 1'b0;
            out_count <= 2'd0;
        end else if (response_load | forward_load) begin
            out_busy <= 1'b1;
            out_count <= 2'd0;
        end else if (out_busy & out_ready) begin
            out_busy <= (out_count != 2'd3);
            out_count <= out_count + 2'd1;
        end
    end

    always @(posedge ring_clk) begin
        if (response_load)
            out_frame <= response_frame;
        else if (forward_load)
            out_frame <= forward_frame;
        else if (out_busy & out_ready)
            out_frame <= {out_frame[23:0], 8'h00};
    end

    // The acknowledge passes one more flop before it is taken, so that a clk
    // reset which begins before the write is performed, or just after, has
    // reached clk_up first. The write is then performed again after the reset
    // and only that acknowledge is taken.
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            ack_taken <= 1'b1;
        else
            ack_taken <= ack_seen;
    end

    // crossing request
    //
    // A clk reset can begin just after a write has been performed, before the
    // node has seen it. If the node sees the clk domain in reset within eight
    // cycles of taking an acknowledge, it performs the same write again, with
    // no second frame, so the register ends with the written value.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
            silent <= 1'b0;
            recent <= 3'd0;
        end else begin
            if (start | redo)
                request <= 1'b1;
            else if (response_load | silent_done)
                request <= 1'b0;
            if (redo)
                silent <= 1'b1;
            else if (silent_done)
                silent <= 1'b0;
            if (response_load)
                recent <= 3'd7;
            else if (recent != 3'd0)
                recent <= recent - 3'd1;
        end
    end

    // The crossing registers have no reset, so a write that has started to
    // cross completes with its own address and data after a ring reset.
    always @(posedge ring_clk) begin
        if (start) begin
            cross_read <= command[0];
            cross_addr <= frame[23:16];
            cross_data <= frame[15:0];
        end
    end

    // clk side
    //
    // Address, data and direction reach the register file straight from the
    // ring flops. They are loaded before the request rises and held until the
    // acknowledge has been seen, so they are stable whenever reg_req is high.
    assign reg_req = rst_n & request_seen & ~acknowledge;
    assign reg_write = ~cross_read;
    assign reg_addr = cross_addr;
    assign reg_wdata = cross_data;

    always @(posedge clk) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_seen;
    end

    // The clk domain reads as up only 16 cycles after its reset ends, so that
    // even the shortest reset is seen in ring_clk, and a request still high
    // has been performed again by then.
    always @(posedge clk) begin
        if (!rst_n) begin
            up_count <= 4'd0;
            clk_ready <= 1'b0;
        end else if (!clk_ready) begin
            up_count <= up_count + 4'd1;
            clk_ready <= (up_count == 4'd15);
        end
    end

    always @(posedge clk) begin
        if (reg_req)
            read_data <= reg_rdata;
    end

endmodule
