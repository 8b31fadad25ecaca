// Four-state run of the ncc_core RTL from unknown state through reset
`timescale 1ns/1ps

module ncc_core_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.588 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // Both resets start unknown, like everything else, until the bench
  // asserts them.
  logic rst_n;
  logic ring_rst_n;
  logic released = 1'b0;
  int cycle = 0;

  wire        ev_in_ready;
  wire        ev_out_valid;
  wire        mir_tx_valid;
  wire [4:0]  mir_rx_credit;
  wire        ring_in_ready;
  wire        ring_out_valid;
  wire [7:0]  scan_out;

  ncc_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ev_in_valid    (1'b0),
    .ev_in_data     (64'd0),
    .ev_in_ready    (ev_in_ready),
    .ev_out_valid   (ev_out_valid),
    .ev_out_data    (),
    .ev_out_ready   (1'b1),
    .mir_tx_valid   (mir_tx_valid),
    .mir_tx_data    (),
    .mir_tx_credit  (5'd0),
    .mir_rx_valid   (1'b0),
    .mir_rx_data    (32'd0),
    .mir_rx_credit  (mir_rx_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .ring_out_ready (1'b1),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  known_after_reset #(.NAME("ev_in_ready"))                watch_ev_in_ready    (clk, ev_in_ready, released, cycle);
  known_after_reset #(.NAME("ev_out_valid"))               watch_ev_out_valid   (clk, ev_out_valid, released, cycle);
  known_after_reset #(.NAME("mir_tx_valid"))               watch_mir_tx_valid   (clk, mir_tx_valid, released, cycle);
  known_after_reset #(.NAME("mir_rx_credit"), .WIDTH(5))   watch_mir_rx_credit  (clk, mir_rx_credit, released, cycle);
  known_after_reset #(.NAME("ring_in_ready"))              watch_ring_in_ready  (clk, ring_in_ready, released, cycle);
  known_after_reset #(.NAME("ring_out_valid"))             watch_ring_out_valid (clk, ring_out_valid, released, cycle);
  known_after_reset #(.NAME("scan_out"), .WIDTH(8))        watch_scan_out       (clk, scan_out, released, cycle);

  // Cycles count from the clk edge after reset is asserted.
  always @(posedge clk) if (rst_n === 1'b0 || released) cycle <= cycle + 1;

  initial begin
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("reset released at clk cycle %0d", cycle);
    repeat (RUN_CYCLES) @(negedge clk);
    if (xcheck_results::unknown_after_release > 0) begin
      $display("xcheck ncc_core: %0d control outputs watched, some unknown after reset", xcheck_results::watched);
      $display("xcheck ncc_core: 0 passed, 1 failed");
      $fatal(1, "xcheck ncc_core: control outputs unknown after reset");
    end
    $display("xcheck ncc_core: %0d control outputs watched, all known from clk cycle %0d of reset",
             xcheck_results::watched, xcheck_results::last_unknown_cycle + 1);
    $display("xcheck ncc_core: 1 passed, 0 failed");
    $finish;
  end

endmodule
