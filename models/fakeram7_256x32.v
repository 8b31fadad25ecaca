// Behavioural model of the fakeram7_256x32 macro

module fakeram7_256x32 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [7:0]  addr_in,
    input      [31:0] wd_in,
    output reg [31:0] rd_out
);

    reg [31:0] mem [0:255];

    // A write cycle returns the old word, and rd_out holds while ce_in is low.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
