// Clock edges at the SRAM macros of the 2.0 wrappers, against the cycles with an access
`timescale 1ns/1ps

// edges at one macro clock pin, checked one clk edge at a time
module sram_gate_pin #(
  parameter string PIN = "clk"
) (
  input clk,
  input access,
  input macro_clk
);

  int edges = 0;
  int idle_edges = 0;
  int missed = 0;
  int stray = 0;
  realtime pending [$];

  always @(posedge macro_clk) pending.push_back($realtime);

  // The stimulus never moves at a clk edge, so access is stable there. The
  // count waits 1 ps for the gated edge of the same time step.
  always @(posedge clk) begin
    realtime now;
    bit expected;
    int here;

    now = $realtime;
    expected = access;
    #0.001;

    here = 0;
    while (pending.size() > 0) begin
      if (pending[0] == now) here++;
      else stray++;
      void'(pending.pop_front());
    end

    edges += here;
    if (!expected) idle_edges += here;
    else if (here != 1) missed++;
  end

  function automatic int errors();
    return idle_edges + missed + stray;
  endfunction

  function automatic string summary();
    return $sformatf("%s %0d edges, %0d in idle cycles, %0d accesses without one, %0d between clk edges",
                     PIN, edges, idle_edges, missed, stray);
  endfunction

  task automatic faults(string wrapper);
    if (idle_edges > 0) $display("FAIL gate %s: %s rose in %0d idle cycles", wrapper, PIN, idle_edges);
    if (missed > 0) $display("FAIL gate %s: %s did not rise once in %0d access cycles", wrapper, PIN, missed);
    if (stray > 0) $display("FAIL gate %s: %s rose %0d times between clk edges", wrapper, PIN, stray);
  endtask

endmodule

// clock and random accesses
module sram_gate_stimulus #(
  parameter int CYCLES = 2000
) (
  output logic        clk,
  output logic        first,
  output logic        second,
  output logic [7:0]  address,
  output logic [7:0]  other_address,
  output logic [63:0] data,
  output logic        done
);

  localparam real PERIOD_NS = 1.0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // A cycle's pattern is set at a random point between two edges, in either
  // clk phase, so the gate's latch sees changes both open and closed.
  initial begin
    {first, second, address, other_address, data, done} = '0;
    repeat (2) @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(0.05 + 0.9 * $urandom_range(1000) / 1000.0);
      first = ($urandom_range(99) < 45);
      second = ($urandom_range(99) < 45);
      address = 8'($urandom);
      other_address = 8'($urandom);
      data = {$urandom, $urandom};
      @(posedge clk);
    end
    #(PERIOD_NS / 2.0);
    done = 1'b1;
  end

endmodule

// single-port SRAMs: ce is the access, we without ce is idle
module ncc_sram_256x64_gate_tb;
  localparam int CYCLES = 2000;
  wire clk, ce, we, done;
  wire [7:0] address, other_address;
  wire [63:0] data, rdata;
  int accesses = 0;

  sram_gate_stimulus #(CYCLES) u_stimulus (clk, ce, we, address, other_address, data, done);
  ncc_sram_256x64 dut (.clk(clk), .ce(ce), .we(we), .addr(address), .wdata(data), .rdata(rdata));
  sram_gate_pin #("clk") u_clk (.clk(clk), .access(ce), .macro_clk(dut.u_macro.clk));

  always @(posedge clk) if (ce) accesses++;
  always @(posedge done) begin
    $display("gate ncc_sram_256x64: %0d cycles, %0d with an access; %s", CYCLES, accesses, u_clk.summary());
    u_clk.faults("ncc_sram_256x64");
    if (u_clk.errors() == 0) $display("GATE PASS");
    else $error("GATE FAIL");
    $finish;
  end
endmodule

module ncc_sram_256x32_gate_tb;
  localparam int CYCLES = 2000;
  wire clk, ce, we, done;
  wire [7:0] address, other_address;
  wire [63:0] data;
  wire [31:0] rdata;
  int accesses = 0;

  sram_gate_stimulus #(CYCLES) u_stimulus (clk, ce, we, address, other_address, data, done);
  ncc_sram_256x32 dut (.clk(clk), .ce(ce), .we(we), .addr(address), .wdata(data[31:0]), .rdata(rdata));
  sram_gate_pin #("clk") u_clk (.clk(clk), .access(ce), .macro_clk(dut.u_macro.clk));

  always @(posedge clk) if (ce) accesses++;
  always @(posedge done) begin
    $display("gate ncc_sram_256x32: %0d cycles, %0d with an access; %s", CYCLES, accesses, u_clk.summary());
    u_clk.faults("ncc_sram_256x32");
    if (u_clk.errors() == 0) $display("GATE PASS");
    else $error("GATE FAIL");
    $finish;
  end
endmodule

module ncc_sram_128x64_gate_tb;
  localparam int CYCLES = 2000;
  wire clk, ce, we, done;
  wire [7:0] address, other_address;
  wire [63:0] data, rdata;
  int accesses = 0;

  sram_gate_stimulus #(CYCLES) u_stimulus (clk, ce, we, address, other_address, data, done);
  ncc_sram_128x64 dut (.clk(clk), .ce(ce), .we(we), .addr(address[6:0]), .wdata(data), .rdata(rdata));
  sram_gate_pin #("clk") u_clk (.clk(clk), .access(ce), .macro_clk(dut.u_macro.clk));

  always @(posedge clk) if (ce) accesses++;
  always @(posedge done) begin
    $display("gate ncc_sram_128x64: %0d cycles, %0d with an access; %s", CYCLES, accesses, u_clk.summary());
    u_clk.faults("ncc_sram_128x64");
    if (u_clk.errors() == 0) $display("GATE PASS");
    else $error("GATE FAIL");
    $finish;
  end
endmodule

// register file: a read, a write or both are an access, at both clock pins
module ncc_regfile_64x64_gate_tb;
  localparam int CYCLES = 2000;
  wire clk, re, we, done;
  wire [7:0] address, other_address;
  wire [63:0] data, rdata;
  int accesses = 0;

  sram_gate_stimulus #(CYCLES) u_stimulus (clk, re, we, address, other_address, data, done);
  ncc_regfile_64x64 dut (.clk(clk), .re(re), .raddr(address[5:0]), .rdata(rdata), .we(we),
                         .waddr(other_address[5:0]), .wdata(data));
  sram_gate_pin #("rclk") u_rclk (.clk(clk), .access(re | we), .macro_clk(dut.u_macro.rclk));
  sram_gate_pin #("wclk") u_wclk (.clk(clk), .access(re | we), .macro_clk(dut.u_macro.wclk));

  always @(posedge clk) if (re | we) accesses++;
  always @(posedge done) begin
    $display("gate ncc_regfile_64x64: %0d cycles, %0d with an access; %s; %s", CYCLES, accesses,
             u_rclk.summary(), u_wclk.summary());
    u_rclk.faults("ncc_regfile_64x64");
    u_wclk.faults("ncc_regfile_64x64");
    if (u_rclk.errors() + u_wclk.errors() == 0) $display("GATE PASS");
    else $error("GATE FAIL");
    $finish;
  end
endmodule
