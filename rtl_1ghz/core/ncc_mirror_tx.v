// Mirror link sender: credit count and output register
//
// We count words as they are reserved, which is when a partner-bound item
// issues or the marker is sent, and compare with the partner's count of
// words taken. The word itself reaches the output register two cycles after
// its reservation.

module ncc_mirror_tx (
    input             clk,
    input             rst_n,

    input      [4:0]  mir_tx_credit,
    output            mir_tx_valid,
    output     [31:0] mir_tx_data,

    input             reserve,
    input             word_valid,
    input      [31:0] word,
    input             marker_send,
    input      [1:0]  marker_step,

    output            credit_ok,
    output            settled
);

    reg        tx_valid;
    reg [31:0] tx_data;
    reg [4:0]  credit;
    reg [3:0]  reserved;

    wire       link_up = credit[4];
    wire [3:0] outstanding = reserved - credit[3:0];

    assign credit_ok = link_up & ~outstanding[3];
    assign settled = ~tx_valid & (outstanding == 4'd0);

    always @(posedge clk) begin
        if (!rst_n)
            credit <= 5'd0;
        else
            credit <= mir_tx_credit;
    end

    // The partner clears its count in reset, so ours restarts with it.
    always @(posedge clk) begin
        if (!rst_n || !link_up)
            reserved <= 4'd0;
        else if (reserve || marker_send)
            reserved <= reserved + 4'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            tx_valid <= 1'b0;
        else
            tx_valid <= word_valid | marker_send;
    end

    always @(posedge clk) begin
        if (marker_send)
            tx_data <= {1'b1, 29'd0, marker_step};
        else if (word_valid)
            tx_data <= word;
    end

    assign mir_tx_valid = tx_valid;
    assign mir_tx_data = tx_data;

endmodule
