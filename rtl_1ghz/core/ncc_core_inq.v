// Input register and four-entry packet queue behind ev_in
//
// A packet accepted at ev_in lands in the input register and moves into the
// queue on the next edge. The queue shifts towards entry 0, so its head comes
// straight from flops. Ready is registered, and it falls while the register
// and the queue would otherwise overflow in the cycle after.

module ncc_core_inq (
    input         clk,
    input         rst_n,

    input         ev_in_valid,
    input  [63:0] ev_in_data,
    output        ev_in_ready,

    input  [1:0]  step,
    input         pop,
    output        head_valid,
    output [63:0] head_data,
    output        step_spike,
    output        empty,
    output        accepted
);

    reg         ready;
    reg         in_valid;
    reg  [63:0] in_data;
    reg  [2:0]  count;
    reg  [63:0] entry [0:3];

    assign ev_in_ready = ready;
    assign accepted = ev_in_valid & ready;

    // occupancy
    wire [2:0] count_popped = count - {2'b00, pop};
    wire       push = in_valid & (count_popped != 3'd4);
    wire [2:0] count_next = count_popped + {2'b00, push};
    wire       in_valid_next = accepted | (in_valid & ~push);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            in_valid <= 1'b0;
            count <= 3'd0;
        end else begin
            ready <= ~(in_valid_next & (count_next == 3'd4));
            in_valid <= in_valid_next;
            count <= count_next;
        end
    end

    always @(posedge clk) begin
        if (accepted)
            in_data <= ev_in_data;
    end

    // queue entries
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            wire load = push & (count_popped == i);
            always @(posedge clk) begin
                if (load)
                    entry[i] <= in_data;
                else if (pop && i < 3)
                    entry[i] <= entry[(i + 1) % 4];
            end
        end
    endgenerate

    assign head_valid = (count != 3'd0);
    assign head_data = entry[0];
    assign empty = ~in_valid & (count == 3'd0);

    // spikes of the current step anywhere behind the pins
    function current_spike;
        input [63:0] packet;
        input [1:0]  phase;
        begin
            current_spike = (packet[63:61] < 3'd3) & (packet[60:59] == phase);
        end
    endfunction

    wire [4:0] holds_spike;
    assign holds_spike[4] = in_valid & current_spike(in_data, step);
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_match
            assign holds_spike[i] = (count > i) & current_spike(entry[i], step);
        end
    endgenerate
    assign step_spike = |holds_spike;

endmodule
