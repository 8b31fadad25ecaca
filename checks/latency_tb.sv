// Cycles from ev_in to the first state memory write, on isolated spikes
`timescale 1ns/1ps

module latency_tb;

  // the specification's limit and the plan's budget of stages, in clk cycles
  localparam int LIMIT = 10;
  localparam int BUDGET = 8;
  localparam int ENGINES = 4;

  real period_ns = 1.0;
  localparam real RING_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // design ports
  logic        ev_in_valid = 1'b0;
  logic [63:0] ev_in_data = '0;
  wire         ev_in_ready;
  wire         ev_out_valid;
  wire  [63:0] ev_out_data;
  logic        ev_out_ready = 1'b1;
  wire         mir_tx_valid;
  wire  [31:0] mir_tx_data;
  logic  [4:0] mir_tx_credit = 5'b10000;
  logic        mir_rx_valid = 1'b0;
  logic [31:0] mir_rx_data = '0;
  wire   [4:0] mir_rx_credit;
  logic        ring_in_valid = 1'b0;
  logic  [7:0] ring_in_data = '0;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire   [7:0] ring_out_data;
  logic        ring_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic  [7:0] scan_in = '0;
  wire   [7:0] scan_out;

  ncc_core dut (.*);

  // The partner takes every word at once and returns its count as credit.
  logic [3:0] partner_taken = '0;

  always @(posedge clk) begin
    if (mir_tx_valid) partner_taken <= partner_taken + 4'd1;
    mir_tx_credit <= {1'b1, partner_taken};
  end

  // State memory write ports, probed at the macro pins. The macro instances
  // keep their names in the netlist, where the hierarchy is flat.
  wire [ENGINES-1:0] write_clk;
  wire [ENGINES-1:0] write_enable;

`ifdef NETLIST
  assign write_clk[0] = dut.\g_engine[0].u_engine.u_state.u_macro .wclk;
  assign write_clk[1] = dut.\g_engine[1].u_engine.u_state.u_macro .wclk;
  assign write_clk[2] = dut.\g_engine[2].u_engine.u_state.u_macro .wclk;
  assign write_clk[3] = dut.\g_engine[3].u_engine.u_state.u_macro .wclk;
  assign write_enable[0] = dut.\g_engine[0].u_engine.u_state.u_macro .wen_in;
  assign write_enable[1] = dut.\g_engine[1].u_engine.u_state.u_macro .wen_in;
  assign write_enable[2] = dut.\g_engine[2].u_engine.u_state.u_macro .wen_in;
  assign write_enable[3] = dut.\g_engine[3].u_engine.u_state.u_macro .wen_in;
`else
  assign write_clk[0] = dut.g_engine[0].u_engine.u_state.u_macro.wclk;
  assign write_clk[1] = dut.g_engine[1].u_engine.u_state.u_macro.wclk;
  assign write_clk[2] = dut.g_engine[2].u_engine.u_state.u_macro.wclk;
  assign write_clk[3] = dut.g_engine[3].u_engine.u_state.u_macro.wclk;
  assign write_enable[0] = dut.g_engine[0].u_engine.u_state.u_macro.wen_in;
  assign write_enable[1] = dut.g_engine[1].u_engine.u_state.u_macro.wen_in;
  assign write_enable[2] = dut.g_engine[2].u_engine.u_state.u_macro.wen_in;
  assign write_enable[3] = dut.g_engine[3].u_engine.u_state.u_macro.wen_in;
`endif

  // writes since the last spike was accepted
  real accept_time = 0.0;
  real first_write_time = 0.0;
  int  writes = 0;
  bit  [ENGINES-1:0] engines_written = '0;

  for (genvar e = 0; e < ENGINES; e++) begin : g_write
    always @(posedge write_clk[e]) begin
      if (write_enable[e] === 1'b1) begin
        if (writes == 0) first_write_time = $realtime;
        writes++;
        engines_written[e] = 1'b1;
      end
    end
  end

  // packets
  function automatic logic [63:0] table_write(logic [3:0] select, logic half, logic [7:0] address,
                                              logic [31:0] data);
    return {3'd4, 2'd0, 3'd0, 3'd0, 8'h01, select, half, address, data};
  endfunction

  function automatic logic [63:0] spike(logic [7:0] tag, logic [7:0] axon);
    return {3'd0, 2'd0, 3'd0, 3'd0, 8'h01, 3'd0, 3'd0, tag, axon, 23'd0};
  endfunction

  function automatic logic [31:0] directory(logic [7:0] tag, logic [1:0] kind, logic [7:0] base,
                                            logic [6:0] count);
    return {tag, kind, base, count, 7'd0};
  endfunction

  function automatic logic [15:0] item(int engine, int neuron, int local_axon);
    return {1'b1, 1'b0, 3'(engine), 6'(neuron), 5'(local_axon)};
  endfunction

  function automatic logic [63:0] dense(logic [5:0] mask, int first, int count, int first_local);
    return {1'b0, 1'b0, mask, 6'(first), 6'(count - 1), 10'(first_local), 34'd0};
  endfunction

  function automatic logic [63:0] conv(logic [5:0] mask, int neuron, int local_axon);
    return {1'b0, 1'b0, mask, 6'(neuron), 6'(local_axon), 44'd0};
  endfunction

  // ev_in
  task automatic send(logic [63:0] packet);
    @(negedge clk);
    ev_in_valid = 1'b1;
    ev_in_data = packet;
    do @(posedge clk); while (ev_in_ready !== 1'b1);
    if (packet[63:61] == 3'd0) begin
      accept_time = $realtime;
      writes = 0;
      engines_written = '0;
    end
    @(negedge clk);
    ev_in_valid = 1'b0;
  endtask

  task automatic write_table(int select, int address, logic [63:0] data, bit wide);
    send(table_write(4'(select), 1'b0, 8'(address), data[31:0]));
    if (wide) send(table_write(4'(select), 1'b1, 8'(address), data[63:32]));
  endtask

  // results
  int worst = 0;
  int measured = 0;
  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("LATENCY ERROR: %s", message);
  endtask

  // One spike at a quiet core: the first state write of any engine counts,
  // and every engine of the entry must be written.
  task automatic measure(string name, int axon, logic [ENGINES-1:0] expected);
    int waited = 0;
    int cycles;

    repeat (2 * LIMIT) @(posedge clk);
    writes = 0;
    repeat (2 * LIMIT) @(posedge clk);
    if (writes != 0) fail($sformatf("%s: state written while the core should be quiet", name));
    send(spike(8'h5a, 8'(axon)));
    while (writes == 0 && waited < 4 * LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (2 * LIMIT) @(posedge clk);

    if (writes == 0) begin
      fail($sformatf("%s: no state write within %0d cycles of ev_in", name, 4 * LIMIT));
      return;
    end
    cycles = int'((first_write_time - accept_time) / period_ns);
    measured++;
    if (cycles > worst) worst = cycles;
    $display("latency %s: first state write %0d cycles after ev_in, engines %b", name, cycles,
             engines_written);
    if (engines_written != expected)
      fail($sformatf("%s: engines %b written, expected %b", name, engines_written, expected));
    if (cycles > LIMIT)
      fail($sformatf("%s: first state write %0d cycles after ev_in, limit %0d", name, cycles, LIMIT));
    else if (cycles > BUDGET)
      fail($sformatf("%s: first state write %0d cycles after ev_in, plan's budget %0d", name, cycles,
                     BUDGET));
  endtask

  // tables: one entry of each type, and a walk of two entries
  task automatic load_tables();
    int neurons[6] = '{3, 9, 10, 11, 12, 20};

    for (int e = 0; e < ENGINES; e++) begin
      for (int word = 0; word < 4; word++)
        write_table(4 + e, word, {16'd4, 16'd3, 16'd2, 16'd1}, 1'b1);
      foreach (neurons[n]) write_table(10 + e, neurons[n], 64'd0, 1'b1);
    end

    for (int e = 0; e < ENGINES; e++) begin
      write_table(0, e, directory(8'h5a, 2'd0, 8'(e), 7'd1), 1'b0);
      write_table(1, e, {48'd0, item(e, 3, 0)}, 1'b1);
    end
    write_table(0, 4, directory(8'h5a, 2'd1, 8'd4, 7'd1), 1'b0);
    write_table(1, 4, {item(3, 9, 4), item(2, 9, 3), item(1, 9, 2), item(0, 9, 1)}, 1'b1);
    write_table(0, 5, directory(8'h5a, 2'd2, 8'd5, 7'd1), 1'b0);
    write_table(1, 5, dense(6'h0f, 10, 3, 8), 1'b1);
    write_table(0, 6, directory(8'h5a, 2'd3, 8'd6, 7'd1), 1'b0);
    write_table(1, 6, conv(6'h0f, 20, 5), 1'b1);
    write_table(0, 7, directory(8'h5a, 2'd0, 8'd7, 7'd2), 1'b0);
    write_table(1, 7, {48'd0, item(2, 11, 0)}, 1'b1);
    write_table(1, 8, {48'd0, item(1, 12, 0)}, 1'b1);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    load_tables();
    for (int e = 0; e < ENGINES; e++) measure($sformatf("type 0, engine %0d", e), e, 4'(1 << e));
    measure("type 1, four engines", 4, 4'hf);
    measure("type 2, three rounds", 5, 4'hf);
    measure("type 3", 6, 4'hf);
    measure("type 0, two entries", 7, 4'b0110);

    $display("latency: worst %0d cycles over %0d spikes, budget %0d, limit %0d", worst, measured,
             BUDGET, LIMIT);
    if (measured == 0) fail("no spike measured");
    if (failures == 0) $display("LATENCY PASS");
    else $error("LATENCY FAIL (%0d errors)", failures);
    $finish;
  end

  initial begin
    #(200_000 * period_ns);
    $fatal(1, "LATENCY FAIL: watchdog");
  end

endmodule
