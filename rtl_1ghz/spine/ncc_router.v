// Five-port mesh router
//
// Each input port decodes its packet's outputs on the way into its buffer.
// Every output runs a round-robin arbiter over the five buffer heads and
// takes the winner when its output has room, so each copy of a multicast
// packet goes as soon as its own output allows. Each mesh output has two
// entries beside its pins and reports room from a flop, so the port's ready
// stays out of the arbitration. The local output feeds the distributor's
// centre register, which holds the data.

module ncc_router (
    input         clk,
    input         rst_n,
    input  [11:0] coord,

    input         north_in_valid,
    input  [63:0] north_in_data,
    output        north_in_ready,
    input         south_in_valid,
    input  [63:0] south_in_data,
    output        south_in_ready,
    input         east_in_valid,
    input  [63:0] east_in_data,
    output        east_in_ready,
    input         west_in_valid,
    input  [63:0] west_in_data,
    output        west_in_ready,
    input         local_in_valid,
    input  [63:0] local_in_data,
    output        local_in_ready,

    output        north_out_valid,
    output [63:0] north_out_data,
    input         north_out_ready,
    output        south_out_valid,
    output [63:0] south_out_data,
    input         south_out_ready,
    output        east_out_valid,
    output [63:0] east_out_data,
    input         east_out_ready,
    output        west_out_valid,
    output [63:0] west_out_data,
    input         west_out_ready,

    output        local_load,
    output [63:0] local_data,
    input         local_free,

    output        empty
);

    localparam NORTH = 0;
    localparam SOUTH = 1;
    localparam EAST = 2;
    localparam WEST = 3;
    localparam LOCAL = 4;

    // per input: requests to the five outputs and the head packet
    wire [4:0]  request [0:4];
    wire [63:0] head [0:4];
    wire [4:0]  port_empty;
    wire [3:0]  output_empty;

    // per output: grant over the five inputs
    wire [4:0]  grant [0:4];
    wire [4:0]  output_free;
    wire [4:0]  granted [0:4];

    // input ports
    ncc_router_port #(.SIDE(NORTH)) u_port_north (
        .clk       (clk),
        .rst_n     (rst_n),
        .coord     (coord),
        .in_valid  (north_in_valid),
        .in_data   (north_in_data),
        .in_ready  (north_in_ready),
        .request   (request[NORTH]),
        .head_data (head[NORTH]),
        .grant     (granted[NORTH]),
        .empty     (port_empty[NORTH])
    );

    ncc_router_port #(.SIDE(SOUTH)) u_port_south (
        .clk       (clk),
        .rst_n     (rst_n),
        .coord     (coord),
        .in_valid  (south_in_valid),
        .in_data   (south_in_data),
        .in_ready  (south_in_ready),
        .request   (request[SOUTH]),
        .head_data (head[SOUTH]),
        .grant     (granted[SOUTH]),
        .empty     (port_empty[SOUTH])
    );

    ncc_router_port #(.SIDE(EAST)) u_port_east (
        .clk       (clk),
        .rst_n     (rst_n),
        .coord     (coord),
        .in_valid  (east_in_valid),
        .in_data   (east_in_data),
        .in_ready  (east_in_ready),
        .request   (request[EAST]),
        .head_data (head[EAST]),
        .grant     (granted[EAST]),
        .empty     (port_empty[EAST])
    );

    ncc_router_port #(.SIDE(WEST)) u_port_west (
        .clk       (clk),
        .rst_n     (rst_n),
        .coord     (coord),
        .in_valid  (west_in_valid),
        .in_data   (west_in_data),
        .in_ready  (west_in_ready),
        .request   (request[WEST]),
        .head_data (head[WEST]),
        .grant     (granted[WEST]),
        .empty     (port_empty[WEST])
    );

    ncc_router_port #(.SIDE(LOCAL)) u_port_local (
        .clk       (clk),
        .rst_n     (rst_n),
        .coord     (coord),
        .in_valid  (local_in_valid),
        .in_data   (local_in_data),
        .in_ready  (local_in_ready),
        .request   (request[LOCAL]),
        .head_data (head[LOCAL]),
        .grant     (granted[LOCAL]),
        .empty     (port_empty[LOCAL])
    );

    // arbitration and output select
    wire [63:0] selected [0:4];
    wire [4:0]  load;

    genvar out, in;

    generate
        for (out = 0; out < 5; out = out + 1) begin : g_output
            wire [4:0] wanted;

            for (in = 0; in < 5; in = in + 1) begin : g_input
                assign wanted[in] = request[in][out];
                assign granted[in][out] = grant[out][in] & output_free[out];
            end

            ncc_rr_arbiter #(.WIDTH(5)) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (wanted),
                .advance (load[out]),
                .grant   (grant[out])
            );

            assign load[out] = (|wanted) & output_free[out];
            assign selected[out] = ({64{grant[out][NORTH]}} & head[NORTH])
                                 | ({64{grant[out][SOUTH]}} & head[SOUTH])
                                 | ({64{grant[out][EAST]}} & head[EAST])
                                 | ({64{grant[out][WEST]}} & head[WEST])
                                 | ({64{grant[out][LOCAL]}} & head[LOCAL]);
        end
    endgenerate

    // mesh outputs
    ncc_mesh_out u_out_north (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (load[NORTH]),
        .data      (selected[NORTH]),
        .free      (output_free[NORTH]),
        .out_valid (north_out_valid),
        .out_data  (north_out_data),
        .out_ready (north_out_ready),
        .empty     (output_empty[NORTH])
    );

    ncc_mesh_out u_out_south (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (load[SOUTH]),
        .data      (selected[SOUTH]),
        .free      (output_free[SOUTH]),
        .out_valid (south_out_valid),
        .out_data  (south_out_data),
        .out_ready (south_out_ready),
        .empty     (output_empty[SOUTH])
    );

    ncc_mesh_out u_out_east (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (load[EAST]),
        .data      (selected[EAST]),
        .free      (output_free[EAST]),
        .out_valid (east_out_valid),
        .out_data  (east_out_data),
        .out_ready (east_out_ready),
        .empty     (output_empty[EAST])
    );

    ncc_mesh_out u_out_west (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (load[WEST]),
        .data      (selected[WEST]),
        .free      (output_free[WEST]),
        .out_valid (west_out_valid),
        .out_data  (west_out_data),
        .out_ready (west_out_ready),
        .empty     (output_empty[WEST])
    );

    assign output_free[LOCAL] = local_free;

    assign local_load = load[LOCAL];
    assign local_data = selected[LOCAL];

    // idle terms, each from a flop
    assign empty = (&port_empty) & (&output_empty);

endmodule
