// Router input port: four-entry buffer and route decode
//
// A packet from the port lands straight in a buffer entry, and in the next
// cycle its outputs are decoded from the type, the destination and the side
// it came in on. The head of the buffer requests every output that it still
// needs, and leaves when the last of its copies has been granted. in_ready
// comes from a flop and stays high only while the buffer can still take a
// packet sent in the cycle after it falls.

module ncc_router_port #(
    parameter SIDE = 4
) (
    input         clk,
    input         rst_n,
    input  [11:0] coord,
    input         in_valid,
    input  [63:0] in_data,
    output        in_ready,
    output [4:0]  request,
    output [63:0] head_data,
    input  [4:0]  grant,
    output        empty
);

    // output and side numbering
    localparam NORTH = 0;
    localparam SOUTH = 1;
    localparam EAST = 2;
    localparam WEST = 3;
    localparam LOCAL = 4;

    reg         ready;
    reg         held;
    reg         idle;
    reg  [63:0] buffer_data [0:3];
    reg  [4:0]  buffer_route [0:3];
    reg  [2:0]  count;
    reg  [1:0]  write_pointer;
    reg  [3:0]  read_select;
    reg  [4:0]  sent;

    // own position and mesh size
    wire [2:0] x = coord[2:0];
    wire [2:0] y = coord[5:3];
    wire [2:0] mesh_x = coord[8:6];
    wire [2:0] mesh_y = coord[11:9];

    // header fields of the entry written in the last cycle
    wire [1:0] fresh_pointer = write_pointer - 2'd1;
    wire [2:0] kind = buffer_data[fresh_pointer][63:61];
    wire       broadcast = (kind == 3'd2);
    wire       unicast = (kind == 3'd0) | kind[2];
    wire [2:0] x_lo = broadcast ? 3'd0 : buffer_data[fresh_pointer][58:56];
    wire [2:0] y_lo = broadcast ? 3'd0 : buffer_data[fresh_pointer][55:53];
    wire [2:0] x_hi = broadcast ? mesh_x : buffer_data[fresh_pointer][44:42];
    wire [2:0] y_hi = broadcast ? mesh_y : buffer_data[fresh_pointer][41:39];

    // unicast, X then Y
    wire [4:0] unicast_route;

    assign unicast_route[EAST] = (x_lo > x);
    assign unicast_route[WEST] = (x_lo < x);
    assign unicast_route[NORTH] = (x_lo == x) & (y_lo > y);
    assign unicast_route[SOUTH] = (x_lo == x) & (y_lo < y);
    assign unicast_route[LOCAL] = (x_lo == x) & (y_lo == y);

    // tree, along the row then down each column
    wire       north = (y_hi > y);
    wire       south = (y_lo < y);
    wire       in_row = (y_lo <= y) & (y <= y_hi);
    wire [4:0] column = {in_row, 2'b00, south, north};
    wire [4:0] tree_route;

    generate
        if (SIDE == LOCAL) begin : g_local
            wire east = (x_hi > x);
            wire west = (x_lo < x);
            wire in_column = (x_lo <= x) & (x <= x_hi);

            assign tree_route = {1'b0, west, east, 2'b00} | (in_column ? column : 5'd0);
        end else if (SIDE == WEST) begin : g_west
            wire east = (x_hi > x);
            wire in_column = (x_lo <= x) & (x <= x_hi);

            assign tree_route = {2'b00, east, 2'b00} | (in_column ? column : 5'd0);
        end else if (SIDE == EAST) begin : g_east
            wire west = (x_lo < x);
            wire in_column = (x_lo <= x) & (x <= x_hi);

            assign tree_route = {1'b0, west, 3'b000} | (in_column ? column : 5'd0);
        end else if (SIDE == SOUTH) begin : g_south
            assign tree_route = {in_row, 3'b000, north};
        end else begin : g_north
            assign tree_route = {in_row, 2'b00, south, 1'b0};
        end
    endgenerate

    wire [4:0] route = unicast ? unicast_route : tree_route;

    // The head's valid follows count != 0 in a flop of its own, which keeps
    // the count decode off the arbitration path.
    reg        head_valid;

    assign head_data = ({64{read_select[0]}} & buffer_data[0])
                     | ({64{read_select[1]}} & buffer_data[1])
                     | ({64{read_select[2]}} & buffer_data[2])
                     | ({64{read_select[3]}} & buffer_data[3]);

    // The head's route has a register of its own, so the requests start
    // from flops and not from the buffer's read select.
    reg  [4:0] head_route;
    wire [3:0] next_select = {read_select[2:0], read_select[3]};
    wire [4:0] next_route = ({5{next_select[0]}} & buffer_route[0])
                          | ({5{next_select[1]}} & buffer_route[1])
                          | ({5{next_select[2]}} & buffer_route[2])
                          | ({5{next_select[3]}} & buffer_route[3]);

    assign request = {5{head_valid}} & head_route & ~sent;

    wire pop = head_valid & (&(~head_route | sent | grant));
    wire take = in_valid & ready;

    assign in_ready = ready;
    assign empty = idle;

    // The input goes straight into the entry flops, behind the write enable
    // alone, so a mesh link is still registered at this end. held marks the
    // entry written in the last cycle, whose route is being decoded and which
    // joins the count at the next edge.
    always @(posedge clk) begin
        if (!rst_n)
            held <= 1'b0;
        else
            held <= take;
    end

    // Ready is raised for the next cycle only if an entry is left after a
    // packet accepted in this cycle, because that packet is not yet counted
    // in the stored figure. The pop is left out to keep the arbitration off
    // this flop.
    wire [2:0] stored = count + {2'b00, held};
    wire       room = ({1'b0, stored} + {3'b000, ready}) <= 4'd3;

    always @(posedge clk) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= room;
    end

    // buffer
    always @(posedge clk) begin
        if (take)
            buffer_data[write_pointer] <= in_data;
    end

    always @(posedge clk) begin
        if (held)
            buffer_route[fresh_pointer] <= route;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
            head_valid <= 1'b0;
            write_pointer <= 2'd0;
            read_select <= 4'b0001;
        end else begin
            count <= count + {2'b00, held} - {2'b00, pop};
            head_valid <= held | count[2] | count[1] | (head_valid & ~pop);
            if (take)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_select <= next_select;
        end
    end

    always @(posedge clk) begin
        if ((count == 3'd0) | (pop & (count == 3'd1)))
            head_route <= route;
        else if (pop)
            head_route <= next_route;
    end

    // copies already granted for the head
    always @(posedge clk) begin
        if (!rst_n)
            sent <= 5'd0;
        else if (pop)
            sent <= 5'd0;
        else
            sent <= sent | grant;
    end

    // registered idle term
    always @(posedge clk) begin
        if (!rst_n)
            idle <= 1'b1;
        else
            idle <= ~held & ~head_valid;
    end

endmodule
