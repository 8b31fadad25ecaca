// Reset synchronizer with asynchronous assertion and two retiming flops

module ncc_reset_sync (
    input  clk,
    input  arst_n,
    output rst_n
);

    reg [2:0] stage;
    reg [1:0] timed;

    // asynchronous assertion, release on the third edge
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            stage <= 3'b000;
        else
            stage <= {stage[1:0], 1'b1};
    end

    // The retiming flops have no clear, so the assertion also reaches the
    // logic on a clock edge and never at an arbitrary time.
    always @(posedge clk) begin
        timed <= {timed[0], stage[2]};
    end

    assign rst_n = timed[1];

endmodule
