// Weight address base of a fan-in walk, channel times k squared, one stage

module ncc_conv_addr (
    input            clk,
    input            enable,
    input      [6:0] channel,
    input      [6:0] ksq,
    output reg [9:0] base
);

    // Only the low ten bits of the product are kept, as the weight address
    // wraps at 1024.
    wire [13:0] product = channel * ksq;

    always @(posedge clk) begin
        if (enable)
            base <= product[9:0];
    end

endmodule
