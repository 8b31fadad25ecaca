// Mesh output, two entries placed beside the port pins
//
// The output register drives the port, and a spare register behind it takes
// a packet that the router sends while the port is stalled. The router loads
// whenever the spare is empty, which is a flop, so out_ready only reaches
// these two registers and never the router's arbitration. The spare drains
// into the output register in the first cycle the port moves.

module ncc_mesh_out (
    input         clk,
    input         rst_n,
    input         load,
    input  [63:0] data,
    output        free,
    output        out_valid,
    output [63:0] out_data,
    input         out_ready,
    output        empty
);

    reg        valid;
    reg [63:0] packet;
    reg        spare_valid;
    reg [63:0] spare;
    reg        idle;

    // The load from the router is only taken while the spare is empty.
    wire advance = ~valid | out_ready;
    wire next_valid = spare_valid | load;

    assign free = ~spare_valid;
    assign out_valid = valid;
    assign out_data = packet;
    assign empty = idle;

    // output register
    always @(posedge clk) begin
        if (!rst_n)
            valid <= 1'b0;
        else if (advance)
            valid <= next_valid;
    end

    always @(posedge clk) begin
        if (advance & next_valid)
            packet <= spare_valid ? spare : data;
    end

    // spare register
    always @(posedge clk) begin
        if (!rst_n)
            spare_valid <= 1'b0;
        else
            spare_valid <= next_valid & ~advance;
    end

    always @(posedge clk) begin
        if (load)
            spare <= data;
    end

    // The spare is only filled behind a full output register.
    always @(posedge clk) begin
        if (!rst_n)
            idle <= 1'b1;
        else
            idle <= ~valid;
    end

endmodule
