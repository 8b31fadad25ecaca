// Four-state run of the ncc_cluster RTL, cores included, from unknown state through reset
`timescale 1ns/1ps

module ncc_cluster_xcheck_tb;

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

  wire [3:0]  in_ready;
  wire [3:0]  out_valid;
  wire        ring_in_ready;
  wire        ring_out_valid;
  wire [69:0] scan_out;

  ncc_cluster dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .scan_in          (70'd0),
    .scan_out         (scan_out),
    .mesh_n_in_valid  (1'b0),
    .mesh_n_in_data   (64'd0),
    .mesh_n_in_ready  (in_ready[0]),
    .mesh_n_out_valid (out_valid[0]),
    .mesh_n_out_data  (),
    .mesh_n_out_ready (1'b1),
    .mesh_s_in_valid  (1'b0),
    .mesh_s_in_data   (64'd0),
    .mesh_s_in_ready  (in_ready[1]),
    .mesh_s_out_valid (out_valid[1]),
    .mesh_s_out_data  (),
    .mesh_s_out_ready (1'b1),
    .mesh_e_in_valid  (1'b0),
    .mesh_e_in_data   (64'd0),
    .mesh_e_in_ready  (in_ready[2]),
    .mesh_e_out_valid (out_valid[2]),
    .mesh_e_out_data  (),
    .mesh_e_out_ready (1'b1),
    .mesh_w_in_valid  (1'b0),
    .mesh_w_in_data   (64'd0),
    .mesh_w_in_ready  (in_ready[3]),
    .mesh_w_out_valid (out_valid[3]),
    .mesh_w_out_data  (),
    .mesh_w_out_ready (1'b1),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (),
    .ring_out_ready   (1'b1)
  );

  known_after_reset #(.NAME("mesh_n_in_ready"))           watch_n_in_ready      (clk, in_ready[0], released, cycle);
  known_after_reset #(.NAME("mesh_s_in_ready"))           watch_s_in_ready      (clk, in_ready[1], released, cycle);
  known_after_reset #(.NAME("mesh_e_in_ready"))           watch_e_in_ready      (clk, in_ready[2], released, cycle);
  known_after_reset #(.NAME("mesh_w_in_ready"))           watch_w_in_ready      (clk, in_ready[3], released, cycle);
  known_after_reset #(.NAME("mesh_n_out_valid"))          watch_n_out_valid     (clk, out_valid[0], released, cycle);
  known_after_reset #(.NAME("mesh_s_out_valid"))          watch_s_out_valid     (clk, out_valid[1], released, cycle);
  known_after_reset #(.NAME("mesh_e_out_valid"))          watch_e_out_valid     (clk, out_valid[2], released, cycle);
  known_after_reset #(.NAME("mesh_w_out_valid"))          watch_w_out_valid     (clk, out_valid[3], released, cycle);
  known_after_reset #(.NAME("ring_in_ready"))             watch_ring_in_ready   (clk, ring_in_ready, released, cycle);
  known_after_reset #(.NAME("ring_out_valid"))            watch_ring_out_valid  (clk, ring_out_valid, released, cycle);
  known_after_reset #(.NAME("scan_out"), .WIDTH(70))      watch_scan_out        (clk, scan_out, released, cycle);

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
      $display("xcheck ncc_cluster: %0d control outputs watched, some unknown after reset", xcheck_results::watched);
      $display("xcheck ncc_cluster: 0 passed, 1 failed");
      $fatal(1, "xcheck ncc_cluster: control outputs unknown after reset");
    end
    $display("xcheck ncc_cluster: %0d control outputs watched, all known from clk cycle %0d of reset",
             xcheck_results::watched, xcheck_results::last_unknown_cycle + 1);
    $display("xcheck ncc_cluster: 1 passed, 0 failed");
    $finish;
  end

endmodule
