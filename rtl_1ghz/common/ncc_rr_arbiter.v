// Round-robin arbiter, priority moves past the last advanced grant

module ncc_rr_arbiter #(
    parameter WIDTH = 5
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] request,
    input              advance,
    output [WIDTH-1:0] grant
);

    // bits at and above the next priority position
    reg  [WIDTH-1:0] priority_mask;

    wire [WIDTH-1:0] masked = request & priority_mask;
    wire [WIDTH-1:0] pick = (|masked) ? masked : request;

    assign grant = pick & (~pick + 1'b1);

    always @(posedge clk) begin
        if (!rst_n)
            priority_mask <= {WIDTH{1'b1}};
        else if (advance)
            priority_mask <= ~((grant << 1) - 1'b1);
    end

endmodule
