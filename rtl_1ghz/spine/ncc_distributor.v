// Distributor from the router's local output to the eight cores
//
// The centre register takes a packet from the router and marks every core
// named in its core mask. Each marked core gets its copy as soon as its own
// register beside the core is free, and the centre register takes the next
// packet in the cycle its last copy goes. A packet with an empty core mask is
// taken and dropped.

module ncc_distributor (
    input          clk,
    input          rst_n,

    input          in_load,
    input  [63:0]  in_data,
    output         in_free,

    output [7:0]   ev_in_valid,
    output [511:0] ev_in_data,
    input  [7:0]   ev_in_ready,

    output         empty
);

    reg        centre_valid;
    reg [63:0] centre_data;
    reg [7:0]  pending;

    // centre register
    wire [7:0] core_free;
    wire [7:0] copy = {8{centre_valid}} & pending & core_free;
    wire       done = &(~pending | copy);

    assign in_free = ~centre_valid | done;

    always @(posedge clk) begin
        if (!rst_n) begin
            centre_valid <= 1'b0;
            pending <= 8'd0;
        end else if (in_free) begin
            centre_valid <= in_load & (|in_data[52:45]);
            pending <= in_load ? in_data[52:45] : 8'd0;
        end else begin
            pending <= pending & ~copy;
        end
    end

    always @(posedge clk) begin
        if (in_load & in_free)
            centre_data <= in_data;
    end

    // one register beside each core
    reg [7:0] core_valid;

    genvar core;

    generate
        for (core = 0; core < 8; core = core + 1) begin : g_core
            reg [63:0] packet;

            assign core_free[core] = ~core_valid[core] | ev_in_ready[core];

            always @(posedge clk) begin
                if (!rst_n)
                    core_valid[core] <= 1'b0;
                else if (core_free[core])
                    core_valid[core] <= copy[core];
            end

            always @(posedge clk) begin
                if (copy[core])
                    packet <= centre_data;
            end

            assign ev_in_data[64*core +: 64] = packet;
        end
    endgenerate

    assign ev_in_valid = core_valid;

    // idle terms, the centre and one for each row's pair
    reg       centre_idle;
    reg [3:0] row_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            centre_idle <= 1'b1;
            row_idle <= 4'hF;
        end else begin
            centre_idle <= ~centre_valid;
            row_idle <= ~(core_valid[3:0] | core_valid[7:4]);
        end
    end

    assign empty = centre_idle & (&row_idle);

endmodule
