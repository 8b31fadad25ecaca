// Scan shift through the seventy chains of the stitched ncc_cluster netlist, cores included
`timescale 1ns/1ps

module ncc_cluster_scan_tb;

  // Shift runs both clocks at 100 MHz in phase.
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic [69:0] scan_in;
  wire  [69:0] scan_out;

  ncc_cluster dut (
    .clk              (clock),
    .ring_clk         (clock),
    .rst_n            (1'b1),
    .ring_rst_n       (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mesh_n_in_valid  (1'b0),
    .mesh_n_in_data   (64'd0),
    .mesh_n_in_ready  (),
    .mesh_n_out_valid (),
    .mesh_n_out_data  (),
    .mesh_n_out_ready (1'b0),
    .mesh_s_in_valid  (1'b0),
    .mesh_s_in_data   (64'd0),
    .mesh_s_in_ready  (),
    .mesh_s_out_valid (),
    .mesh_s_out_data  (),
    .mesh_s_out_ready (1'b0),
    .mesh_e_in_valid  (1'b0),
    .mesh_e_in_data   (64'd0),
    .mesh_e_in_ready  (),
    .mesh_e_out_valid (),
    .mesh_e_out_data  (),
    .mesh_e_out_ready (1'b0),
    .mesh_w_in_valid  (1'b0),
    .mesh_w_in_data   (64'd0),
    .mesh_w_in_ready  (),
    .mesh_w_out_valid (),
    .mesh_w_out_data  (),
    .mesh_w_out_ready (1'b0),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_in_ready    (),
    .ring_out_valid   (),
    .ring_out_data    (),
    .ring_out_ready   (1'b0)
  );

  scan_shift #(.CHAINS(70), .CORE_CHAINS(8)) shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
