// Mirror link receiver: input register, eight-entry queue and taken count
//
// Words are taken off the queue in order: a current word is issued to its
// engine in the cycle it reaches the head, and the partner's marker is taken
// and sets a hold that keeps the rest queued until our own sweep has ended.
// The head word and a flag that the queue holds a word are kept in registers
// of their own, so the issue logic starts from flops and not from the queue's
// read multiplexer or a decode of the count.

module ncc_mirror_rx (
    input         clk,
    input         rst_n,

    input         mir_rx_valid,
    input  [31:0] mir_rx_data,
    output [4:0]  mir_rx_credit,

    output        word_valid,
    output [2:0]  word_engine,
    output [5:0]  word_neuron,
    output [21:0] word_current,

    input         release_hold,
    output        marker_seen,
    output        empty
);

    reg         in_valid;
    reg  [31:0] in_data;
    reg  [31:0] queue [0:7];
    reg  [2:0]  head;
    reg  [2:0]  tail;
    reg  [3:0]  count;
    reg         hold;
    reg         link_up;
    reg  [3:0]  taken;
    reg  [31:0] head_word;
    reg         held;

    wire        take = ~hold & held;
    wire [3:0]  count_next = count + {3'd0, in_valid} - {3'd0, take};
    wire [2:0]  head_next = take ? head + 3'd1 : head;
    wire        marker = head_word[31];

    assign word_valid = take & ~marker;
    assign word_engine = head_word[30:28];
    assign word_neuron = head_word[27:22];
    assign word_current = head_word[21:0];
    assign marker_seen = hold;
    assign mir_rx_credit = {link_up, taken};
    assign empty = ~in_valid & (count == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            link_up <= 1'b0;
        end else begin
            in_valid <= mir_rx_valid;
            link_up <= 1'b1;
        end
    end

    always @(posedge clk) begin
        in_data <= mir_rx_data;
    end

    always @(posedge clk) begin
        if (in_valid)
            queue[tail] <= in_data;
    end

    // head word, bypassed when the word arriving lands on the next head
    always @(posedge clk) begin
        if (in_valid && tail == head_next)
            head_word <= in_data;
        else
            head_word <= queue[head_next];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 4'd0;
            taken <= 4'd0;
            hold <= 1'b0;
            held <= 1'b0;
        end else begin
            if (in_valid)
                tail <= tail + 3'd1;
            head <= head_next;
            if (take)
                taken <= taken + 4'd1;
            count <= count_next;
            held <= (count_next != 4'd0);
            if (take && marker)
                hold <= 1'b1;
            else if (release_hold)
                hold <= 1'b0;
        end
    end

endmodule
