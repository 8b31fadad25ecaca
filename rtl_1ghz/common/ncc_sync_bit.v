// Two-flop synchronizer for a level from another clock domain

module ncc_sync_bit #(
    parameter RESET_VALUE = 1'b0
) (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    reg [1:0] stage;

    always @(posedge clk) begin
        if (!rst_n)
            stage <= {2{RESET_VALUE}};
        else
            stage <= {stage[0], d};
    end

    assign q = stage[1];

endmodule
