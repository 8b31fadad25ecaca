// Cluster spine: mesh router, distributor, merge and the hop 0 ring node

module ncc_spine (
    input          clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,

    input          mesh_n_in_valid,
    input  [63:0]  mesh_n_in_data,
    output         mesh_n_in_ready,
    output         mesh_n_out_valid,
    output [63:0]  mesh_n_out_data,
    input          mesh_n_out_ready,
    input          mesh_s_in_valid,
    input  [63:0]  mesh_s_in_data,
    output         mesh_s_in_ready,
    output         mesh_s_out_valid,
    output [63:0]  mesh_s_out_data,
    input          mesh_s_out_ready,
    input          mesh_e_in_valid,
    input  [63:0]  mesh_e_in_data,
    output         mesh_e_in_ready,
    output         mesh_e_out_valid,
    output [63:0]  mesh_e_out_data,
    input          mesh_e_out_ready,
    input          mesh_w_in_valid,
    input  [63:0]  mesh_w_in_data,
    output         mesh_w_in_ready,
    output         mesh_w_out_valid,
    output [63:0]  mesh_w_out_data,
    input          mesh_w_out_ready,

    output [7:0]   ev_in_valid,
    output [511:0] ev_in_data,
    input  [7:0]   ev_in_ready,
    input  [7:0]   ev_out_valid,
    input  [511:0] ev_out_data,
    output [7:0]   ev_out_ready,

    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_in_ready,
    output         ring_out_valid,
    output [7:0]   ring_out_data,
    input          ring_out_ready
);

    // resets
    wire reset_n;
    wire ring_reset_n;

    ncc_reset_sync u_reset_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .rst_n  (reset_n)
    );

    ncc_reset_sync u_ring_reset_sync (
        .clk    (ring_clk),
        .arst_n (ring_rst_n),
        .rst_n  (ring_reset_n)
    );

    // router
    wire [11:0] coord;
    wire        local_in_valid;
    wire [63:0] local_in_data;
    wire        local_in_ready;
    wire        local_load;
    wire [63:0] local_data;
    wire        local_free;
    wire        router_empty;

    ncc_router u_router (
        .clk             (clk),
        .rst_n           (reset_n),
        .coord           (coord),
        .north_in_valid  (mesh_n_in_valid),
        .north_in_data   (mesh_n_in_data),
        .north_in_ready  (mesh_n_in_ready),
        .south_in_valid  (mesh_s_in_valid),
        .south_in_data   (mesh_s_in_data),
        .south_in_ready  (mesh_s_in_ready),
        .east_in_valid   (mesh_e_in_valid),
        .east_in_data    (mesh_e_in_data),
        .east_in_ready   (mesh_e_in_ready),
        .west_in_valid   (mesh_w_in_valid),
        .west_in_data    (mesh_w_in_data),
        .west_in_ready   (mesh_w_in_ready),
        .local_in_valid  (local_in_valid),
        .local_in_data   (local_in_data),
        .local_in_ready  (local_in_ready),
        .north_out_valid (mesh_n_out_valid),
        .north_out_data  (mesh_n_out_data),
        .north_out_ready (mesh_n_out_ready),
        .south_out_valid (mesh_s_out_valid),
        .south_out_data  (mesh_s_out_data),
        .south_out_ready (mesh_s_out_ready),
        .east_out_valid  (mesh_e_out_valid),
        .east_out_data   (mesh_e_out_data),
        .east_out_ready  (mesh_e_out_ready),
        .west_out_valid  (mesh_w_out_valid),
        .west_out_data   (mesh_w_out_data),
        .west_out_ready  (mesh_w_out_ready),
        .local_load      (local_load),
        .local_data      (local_data),
        .local_free      (local_free),
        .empty           (router_empty)
    );

    // distributor and merge
    wire distributor_empty;
    wire merge_empty;

    ncc_distributor u_distributor (
        .clk         (clk),
        .rst_n       (reset_n),
        .in_load     (local_load),
        .in_data     (local_data),
        .in_free     (local_free),
        .ev_in_valid (ev_in_valid),
        .ev_in_data  (ev_in_data),
        .ev_in_ready (ev_in_ready),
        .empty       (distributor_empty)
    );

    ncc_merge u_merge (
        .clk          (clk),
        .rst_n        (reset_n),
        .ev_out_valid (ev_out_valid),
        .ev_out_data  (ev_out_data),
        .ev_out_ready (ev_out_ready),
        .out_valid    (local_in_valid),
        .out_data     (local_in_data),
        .out_ready    (local_in_ready),
        .empty        (merge_empty)
    );

    // mesh port events, PKT_N_IN first
    reg [7:0] port_event;

    always @(posedge clk) begin
        if (!reset_n)
            port_event <= 8'd0;
        else
            port_event <= {mesh_w_out_valid & mesh_w_out_ready,
                           mesh_w_in_valid & mesh_w_in_ready,
                           mesh_e_out_valid & mesh_e_out_ready,
                           mesh_e_in_valid & mesh_e_in_ready,
                           mesh_s_out_valid & mesh_s_out_ready,
                           mesh_s_in_valid & mesh_s_in_ready,
                           mesh_n_out_valid & mesh_n_out_ready,
                           mesh_n_in_valid & mesh_n_in_ready};
    end

    // Every unit registers its own idle terms, and the registers take the
    // combined flag one cycle later. STATUS.idle thus shows the whole spine
    // as it stood two cycles earlier, all units sampled at the same edge, so
    // a packet passing from one unit to the next is always seen in one of
    // them.
    wire idle = router_empty & distributor_empty & merge_empty;

    // ring node and registers
    wire        reg_req;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [15:0] reg_wdata;
    wire [15:0] reg_rdata;

    ncc_ring_node u_ring_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .in_valid   (ring_in_valid),
        .in_data    (ring_in_data),
        .in_ready   (ring_in_ready),
        .out_valid  (ring_out_valid),
        .out_data   (ring_out_data),
        .out_ready  (ring_out_ready),
        .clk        (clk),
        .rst_n      (reset_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata)
    );

    ncc_spine_regs u_regs (
        .clk        (clk),
        .rst_n      (reset_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .idle       (idle),
        .port_event (port_event),
        .coord      (coord)
    );

endmodule
