// Neuron core cluster: the spine and eight cores, two columns of four

module ncc_cluster (
    input         clk,
    input         rst_n,
    input         ring_clk,
    input         ring_rst_n,
    input         scan_en,
    input  [69:0] scan_in,
    output [69:0] scan_out,
    input         mesh_n_in_valid,
    input  [63:0] mesh_n_in_data,
    output        mesh_n_in_ready,
    output        mesh_n_out_valid,
    output [63:0] mesh_n_out_data,
    input         mesh_n_out_ready,
    input         mesh_s_in_valid,
    input  [63:0] mesh_s_in_data,
    output        mesh_s_in_ready,
    output        mesh_s_out_valid,
    output [63:0] mesh_s_out_data,
    input         mesh_s_out_ready,
    input         mesh_e_in_valid,
    input  [63:0] mesh_e_in_data,
    output        mesh_e_in_ready,
    output        mesh_e_out_valid,
    output [63:0] mesh_e_out_data,
    input         mesh_e_out_ready,
    input         mesh_w_in_valid,
    input  [63:0] mesh_w_in_data,
    output        mesh_w_in_ready,
    output        mesh_w_out_valid,
    output [63:0] mesh_w_out_data,
    input         mesh_w_out_ready,
    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    output        ring_in_ready,
    output        ring_out_valid,
    output [7:0]  ring_out_data,
    input         ring_out_ready
);

    // scan chains stand open until scan is inserted
    assign scan_out = 70'd0;

    // events between the spine and the cores, core mask bit order
    wire [7:0]   ev_in_valid;
    wire [511:0] ev_in_data;
    wire [7:0]   ev_in_ready;
    wire [7:0]   ev_out_valid;
    wire [511:0] ev_out_data;
    wire [7:0]   ev_out_ready;

    // ring, hop 0 is the spine
    wire [8:0] ring_valid;
    wire [7:0] ring_data [0:8];
    wire [8:0] ring_ready;

    // mirror links, one pair each row
    wire [3:0]  left_tx_valid;
    wire [31:0] left_tx_data [0:3];
    wire [4:0]  left_rx_credit [0:3];
    wire [3:0]  right_tx_valid;
    wire [31:0] right_tx_data [0:3];
    wire [4:0]  right_rx_credit [0:3];

    ncc_spine u_spine (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .mesh_n_in_valid  (mesh_n_in_valid),
        .mesh_n_in_data   (mesh_n_in_data),
        .mesh_n_in_ready  (mesh_n_in_ready),
        .mesh_n_out_valid (mesh_n_out_valid),
        .mesh_n_out_data  (mesh_n_out_data),
        .mesh_n_out_ready (mesh_n_out_ready),
        .mesh_s_in_valid  (mesh_s_in_valid),
        .mesh_s_in_data   (mesh_s_in_data),
        .mesh_s_in_ready  (mesh_s_in_ready),
        .mesh_s_out_valid (mesh_s_out_valid),
        .mesh_s_out_data  (mesh_s_out_data),
        .mesh_s_out_ready (mesh_s_out_ready),
        .mesh_e_in_valid  (mesh_e_in_valid),
        .mesh_e_in_data   (mesh_e_in_data),
        .mesh_e_in_ready  (mesh_e_in_ready),
        .mesh_e_out_valid (mesh_e_out_valid),
        .mesh_e_out_data  (mesh_e_out_data),
        .mesh_e_out_ready (mesh_e_out_ready),
        .mesh_w_in_valid  (mesh_w_in_valid),
        .mesh_w_in_data   (mesh_w_in_data),
        .mesh_w_in_ready  (mesh_w_in_ready),
        .mesh_w_out_valid (mesh_w_out_valid),
        .mesh_w_out_data  (mesh_w_out_data),
        .mesh_w_out_ready (mesh_w_out_ready),
        .ev_in_valid      (ev_in_valid),
        .ev_in_data       (ev_in_data),
        .ev_in_ready      (ev_in_ready),
        .ev_out_valid     (ev_out_valid),
        .ev_out_data      (ev_out_data),
        .ev_out_ready     (ev_out_ready),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_in_ready    (ring_in_ready),
        .ring_out_valid   (ring_valid[0]),
        .ring_out_data    (ring_data[0]),
        .ring_out_ready   (ring_ready[0])
    );

    // core l0, mask bit 0, ring hop 1
    ncc_core u_core_l0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ev_in_valid    (ev_in_valid[0]),
        .ev_in_data     (ev_in_data[63:0]),
        .ev_in_ready    (ev_in_ready[0]),
        .ev_out_valid   (ev_out_valid[0]),
        .ev_out_data    (ev_out_data[63:0]),
        .ev_out_ready   (ev_out_ready[0]),
        .mir_tx_valid   (left_tx_valid[0]),
        .mir_tx_data    (left_tx_data[0]),
        .mir_tx_credit  (right_rx_credit[0]),
        .mir_rx_valid   (right_tx_valid[0]),
        .mir_rx_data    (right_tx_data[0]),
        .mir_rx_credit  (left_rx_credit[0]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_data   (ring_data[0]),
        .ring_in_ready  (ring_ready[0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_data  (ring_data[1]),
        .ring_out_ready (ring_ready[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[13:6]),
        .scan_out       ()
    );

    // core l1, mask bit 1, ring hop 2
    ncc_core u_core_l1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ev_in_valid    (ev_in_valid[1]),
        .ev_in_data     (ev_in_data[127:64]),
        .ev_in_ready    (ev_in_ready[1]),
        .ev_out_valid   (ev_out_valid[1]),
        .ev_out_data    (ev_out_data[127:64]),
        .ev_out_ready   (ev_out_ready[1]),
        .mir_tx_valid   (left_tx_valid[1]),
        .mir_tx_data    (left_tx_data[1]),
        .mir_tx_credit  (right_rx_credit[1]),
        .mir_rx_valid   (right_tx_valid[1]),
        .mir_rx_data    (right_tx_data[1]),
        .mir_rx_credit  (left_rx_credit[1]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_data   (ring_data[1]),
        .ring_in_ready  (ring_ready[1]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_data  (ring_data[2]),
        .ring_out_ready (ring_ready[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[21:14]),
        .scan_out       ()
    );

    // core l2, mask bit 2, ring hop 3
    ncc_core u_core_l2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ev_in_valid    (ev_in_valid[2]),
        .ev_in_data     (ev_in_data[191:128]),
        .ev_in_ready    (ev_in_ready[2]),
        .ev_out_valid   (ev_out_valid[2]),
        .ev_out_data    (ev_out_data[191:128]),
        .ev_out_ready   (ev_out_ready[2]),
        .mir_tx_valid   (left_tx_valid[2]),
        .mir_tx_data    (left_tx_data[2]),
        .mir_tx_credit  (right_rx_credit[2]),
        .mir_rx_valid   (right_tx_valid[2]),
        .mir_rx_data    (right_tx_data[2]),
        .mir_rx_credit  (left_rx_credit[2]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_data   (ring_data[2]),
        .ring_in_ready  (ring_ready[2]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_data  (ring_data[3]),
        .ring_out_ready (ring_ready[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[29:22]),
        .scan_out       ()
    );

    // core l3, mask bit 3, ring hop 4
    ncc_core u_core_l3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ev_in_valid    (ev_in_valid[3]),
        .ev_in_data     (ev_in_data[255:192]),
        .ev_in_ready    (ev_in_ready[3]),
        .ev_out_valid   (ev_out_valid[3]),
        .ev_out_data    (ev_out_data[255:192]),
        .ev_out_ready   (ev_out_ready[3]),
        .mir_tx_valid   (left_tx_valid[3]),
        .mir_tx_data    (left_tx_data[3]),
        .mir_tx_credit  (right_rx_credit[3]),
        .mir_rx_valid   (right_tx_valid[3]),
        .mir_rx_data    (right_tx_data[3]),
        .mir_rx_credit  (left_rx_credit[3]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_data   (ring_data[3]),
        .ring_in_ready  (ring_ready[3]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_data  (ring_data[4]),
        .ring_out_ready (ring_ready[4]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[37:30]),
        .scan_out       ()
    );

    // core r0, mask bit 4, ring hop 8
    ncc_core u_core_r0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ev_in_valid    (ev_in_valid[4]),
        .ev_in_data     (ev_in_data[319:256]),
        .ev_in_ready    (ev_in_ready[4]),
        .ev_out_valid   (ev_out_valid[4]),
        .ev_out_data    (ev_out_data[319:256]),
        .ev_out_ready   (ev_out_ready[4]),
        .mir_tx_valid   (right_tx_valid[0]),
        .mir_tx_data    (right_tx_data[0]),
        .mir_tx_credit  (left_rx_credit[0]),
        .mir_rx_valid   (left_tx_valid[0]),
        .mir_rx_data    (left_tx_data[0]),
        .mir_rx_credit  (right_rx_credit[0]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[7]),
        .ring_in_data   (ring_data[7]),
        .ring_in_ready  (ring_ready[7]),
        .ring_out_valid (ring_valid[8]),
        .ring_out_data  (ring_data[8]),
        .ring_out_ready (ring_ready[8]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[45:38]),
        .scan_out       ()
    );

    // core r1, mask bit 5, ring hop 7
    ncc_core u_core_r1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ev_in_valid    (ev_in_valid[5]),
        .ev_in_data     (ev_in_data[383:320]),
        .ev_in_ready    (ev_in_ready[5]),
        .ev_out_valid   (ev_out_valid[5]),
        .ev_out_data    (ev_out_data[383:320]),
        .ev_out_ready   (ev_out_ready[5]),
        .mir_tx_valid   (right_tx_valid[1]),
        .mir_tx_data    (right_tx_data[1]),
        .mir_tx_credit  (left_rx_credit[1]),
        .mir_rx_valid   (left_tx_valid[1]),
        .mir_rx_data    (left_tx_data[1]),
        .mir_rx_credit  (right_rx_credit[1]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[6]),
        .ring_in_data   (ring_data[6]),
        .ring_in_ready  (ring_ready[6]),
        .ring_out_valid (ring_valid[7]),
        .ring_out_data  (ring_data[7]),
        .ring_out_ready (ring_ready[7]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[53:46]),
        .scan_out       ()
    );

    // core r2, mask bit 6, ring hop 6
    ncc_core u_core_r2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ev_in_valid    (ev_in_valid[6]),
        .ev_in_data     (ev_in_data[447:384]),
        .ev_in_ready    (ev_in_ready[6]),
        .ev_out_valid   (ev_out_valid[6]),
        .ev_out_data    (ev_out_data[447:384]),
        .ev_out_ready   (ev_out_ready[6]),
        .mir_tx_valid   (right_tx_valid[2]),
        .mir_tx_data    (right_tx_data[2]),
        .mir_tx_credit  (left_rx_credit[2]),
        .mir_rx_valid   (left_tx_valid[2]),
        .mir_rx_data    (left_tx_data[2]),
        .mir_rx_credit  (right_rx_credit[2]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[5]),
        .ring_in_data   (ring_data[5]),
        .ring_in_ready  (ring_ready[5]),
        .ring_out_valid (ring_valid[6]),
        .ring_out_data  (ring_data[6]),
        .ring_out_ready (ring_ready[6]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[61:54]),
        .scan_out       ()
    );

    // core r3, mask bit 7, ring hop 5
    ncc_core u_core_r3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ev_in_valid    (ev_in_valid[7]),
        .ev_in_data     (ev_in_data[511:448]),
        .ev_in_ready    (ev_in_ready[7]),
        .ev_out_valid   (ev_out_valid[7]),
        .ev_out_data    (ev_out_data[511:448]),
        .ev_out_ready   (ev_out_ready[7]),
        .mir_tx_valid   (right_tx_valid[3]),
        .mir_tx_data    (right_tx_data[3]),
        .mir_tx_credit  (left_rx_credit[3]),
        .mir_rx_valid   (left_tx_valid[3]),
        .mir_rx_data    (left_tx_data[3]),
        .mir_rx_credit  (right_rx_credit[3]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_data   (ring_data[4]),
        .ring_in_ready  (ring_ready[4]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_data  (ring_data[5]),
        .ring_out_ready (ring_ready[5]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[69:62]),
        .scan_out       ()
    );

    assign ring_out_valid = ring_valid[8];
    assign ring_out_data = ring_data[8];
    assign ring_ready[8] = ring_out_ready;

endmodule
