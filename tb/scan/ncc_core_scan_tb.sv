// Scan shift through the eight chains of the stitched ncc_core netlist
`timescale 1ns/1ps

module ncc_core_scan_tb;

  // Shift runs both clocks at 100 MHz in phase.
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  ncc_core dut (
    .clk            (clock),
    .ring_clk       (clock),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ev_in_valid    (1'b0),
    .ev_in_data     (64'd0),
    .ev_in_ready    (),
    .ev_out_valid   (),
    .ev_out_data    (),
    .ev_out_ready   (1'b0),
    .mir_tx_valid   (),
    .mir_tx_data    (),
    .mir_tx_credit  (5'd0),
    .mir_rx_valid   (1'b0),
    .mir_rx_data    (32'd0),
    .mir_rx_credit  (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_ready  (),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_out_ready (1'b0)
  );

  scan_shift #(.CHAINS(8), .CORE_CHAINS(8)) shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
