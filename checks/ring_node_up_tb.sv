// Time from the end of a clk reset until a ring node takes frames again
`timescale 1ns/1ps

module ring_node_up_tb;

  // the specification's delay in clk cycles, and the ring_clk phases swept
  localparam int UP_CYCLES = 16;
  localparam int PHASES = 16;
  localparam int TRIALS = 4;
  localparam real RING_PERIOD_NS = 5.0;

  real period_ns = 1.176;
  string source = "rtl";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("source=%s", source));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // one node a phase, each on its own ring_clk
  logic [PHASES-1:0] ring_clk = '0;
  logic [PHASES-1:0] ring_rst_n = '0;
  wire  [PHASES-1:0] in_ready;
  real  last_ring_edge [PHASES];

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    wire        out_valid;
    wire  [7:0] out_data;
    wire        reg_req;
    wire        reg_write;
    wire  [7:0] reg_addr;
    wire [15:0] reg_wdata;

    initial begin
      #(RING_PERIOD_NS * (2 * p + 1) / (2 * PHASES));
      forever #(RING_PERIOD_NS / 2.0) ring_clk[p] = ~ring_clk[p];
    end

    always @(posedge ring_clk[p]) last_ring_edge[p] = $realtime;

    initial begin
      repeat (4) @(posedge ring_clk[p]);
      ring_rst_n[p] <= 1'b1;
    end

    ncc_ring_node u_node (
      .ring_clk   (ring_clk[p]),
      .ring_rst_n (ring_rst_n[p]),
      .in_valid   (1'b0),
      .in_data    (8'h00),
      .in_ready   (in_ready[p]),
      .out_valid  (out_valid),
      .out_data   (out_data),
      .out_ready  (1'b1),
      .clk        (clk),
      .rst_n      (rst_n),
      .reg_req    (reg_req),
      .reg_write  (reg_write),
      .reg_addr   (reg_addr),
      .reg_wdata  (reg_wdata),
      .reg_rdata  (16'h0000)
    );
  end

  // rise of in_ready after each release, in ring_clk cycles past the 16 clk cycles
  real reset_end = 0.0;
  real rise [PHASES];
  bit  risen [PHASES];
  int  failures = 0;
  int  in_window = 0;
  real earliest = 1.0e9;
  real latest = -1.0e9;

  // the first few misses in full, all of them in the count
  task automatic miss(string message);
    if (failures < 3) $display("FAIL ring node %s at %.3f ns: %s", source, period_ns, message);
    failures++;
  endtask

  for (genvar p = 0; p < PHASES; p++) begin : g_rise
    always @(posedge in_ready[p]) begin
      if (rst_n && !risen[p]) begin
        risen[p] = 1'b1;
        rise[p] = $realtime;
        if (rise[p] != last_ring_edge[p]) begin
          miss($sformatf("phase %0d, in_ready rose at %.3f ns, off its ring_clk edge", p, rise[p]));
        end
      end
    end
  end

  // clk_ready rises on the 16th clk edge after the release. The next ring_clk
  // edge takes it into the synchronizer and the one after shows it, so in_ready
  // rises one to two ring_clk periods later, on a ring_clk edge.
  task automatic check_trial(int trial);
    real up = reset_end + UP_CYCLES * period_ns;
    for (int p = 0; p < PHASES; p++) begin
      real after;
      if (!risen[p]) begin
        miss($sformatf("trial %0d, phase %0d, in_ready never rose", trial, p));
        continue;
      end
      after = (rise[p] - up) / RING_PERIOD_NS;
      if (after < earliest) earliest = after;
      if (after > latest) latest = after;
      if (after >= 1.0 && after <= 2.0) begin
        in_window++;
      end else begin
        miss($sformatf("trial %0d, phase %0d, in_ready rose %0d clk + %.3f ring_clk cycles after the clk reset",
                       trial, p, UP_CYCLES, after));
      end
    end
  endtask

  initial begin
    #100;
    for (int trial = 0; trial < TRIALS; trial++) begin
      if (in_ready !== '0) begin
        miss($sformatf("trial %0d, in_ready %b while the clk domain is in reset", trial, in_ready));
      end

      // The release moves by a few clk cycles a trial, so the phases differ too.
      repeat (3 + 5 * trial) @(posedge clk);
      rst_n <= 1'b1;
      reset_end = $realtime;
      for (int p = 0; p < PHASES; p++) risen[p] = 1'b0;

      #(UP_CYCLES * period_ns + 3 * RING_PERIOD_NS);
      check_trial(trial);

      @(posedge clk);
      rst_n <= 1'b0;
      #(4 * RING_PERIOD_NS);
    end

    $display("%sring node %s at %.3f ns: in_ready rose %0d clk + %.3f to %.3f ring_clk cycles after the clk reset, %0d of %0d cases in the window of 1 to 2",
             failures == 0 ? "" : "FAIL ", source, period_ns, UP_CYCLES, earliest, latest, in_window,
             PHASES * TRIALS);
    if (failures == 0) $display("RING NODE PASS");
    else $error("RING NODE FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
