// Mesh output register, placed beside its port pins

module ncc_mesh_out (
    input         clk,
    input         rst_n,
    input         load,
    input  [63:0] data,
    output        free,
    output        out_valid,
    output [63:0] out_data,
    input         out_ready
);

    reg        valid;
    reg [63:0] packet;

    assign free = ~valid | out_ready;
    assign out_valid = valid;
    assign out_data = packet;

    always @(posedge clk) begin
        if (!rst_n)
            valid <= 1'b0;
        else if (free)
            valid <= load;
    end

    always @(posedge clk) begin
        if (load)
            packet <= data;
    end

endmodule
