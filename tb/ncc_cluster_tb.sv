// Self-checking testbench of ncc_cluster
`timescale 1ns/1ps

import ncc_cluster_model_pkg::*;

interface cluster_bench_if;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [3:0]        in_valid = '0;
  logic [3:0][63:0]  in_data = '0;
  logic [3:0]        in_ready;
  logic [3:0]        out_valid;
  logic [3:0][63:0]  out_data;
  logic [3:0]        out_ready = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_ready = 1'b0;
endinterface

// Bench state and procedures, kept in a class so that the simulator does not inline them
class cluster_bench;
  // Run state
  virtual cluster_bench_if vif;
  real clk_period = 1.176;
  longint watchdog_cycles = 300000;
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  int error_count = 0;
  int check_count[string];
  cluster_model model;
  int engines = 0;
  int serial = 1;

  function automatic void fail(string message);
    $display("ERROR [cycle %0d] %s", cycle, message);
    error_count++;
    if (error_count >= 20) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string check);
    if (check_count.exists(check)) check_count[check]++;
    else check_count[check] = 1;
  endfunction

  // Scoreboard of packets expected at the mesh outputs
  // A source is a mesh input (0 to 3), a core's spikes (8 + k) or its read responses (16 + k).
  typedef struct {
    bit [63:0] data;
    bit [63:0] mask;
    int        source;
    bit        optional;
  } expect_t;

  expect_t expected [4][$];
  int required_count = 0;
  bit probing = 0;
  bit [7:0] read_outstanding = 0;
  longint response_cycle [8];
  longint first_spike_cycle [8];
  longint fanout_cycle [8];
  bit in_clk_reset = 0;

  function automatic void expect_packet(int side, bit [63:0] data, int source, bit [63:0] mask = '1);
    expect_t entry;
    entry.data = data;
    entry.mask = mask;
    entry.source = source;
    entry.optional = in_clk_reset;
    if (!entry.optional) required_count++;
    expected[side].push_back(entry);
  endfunction

  // Packets that the cores send, routed from the local input
  function automatic void route_core_packets();
    core_packet_t packets[$];
    int guard = 0;
    model.take_sent(packets);
    while (packets.size() > 0) begin
      core_packet_t p = packets.pop_front();
      bit [4:0] outs = model.outputs(p.data, LOCAL);
      for (int o = 0; o < 4; o++)
        if (outs[o]) expect_packet(o, p.data, (p.response ? 16 : 8) + p.core, p.mask);
      if (outs[LOCAL]) begin
        if (p.response) model.core[p.core].response_sent();
        model.deliver(p.data);
        model.take_sent(packets);
      end
      guard++;
      if (guard > 100000) begin
        fail("model loops on core packets");
        break;
      end
    end
    while (model.errors.size() > 0) fail(model.errors.pop_front());
  endfunction

  function automatic void packet_accepted(int side, bit [63:0] data);
    bit [4:0] outs;
    if (probing) return;
    outs = model.outputs(data, side);
    for (int o = 0; o < 4; o++)
      if (outs[o]) expect_packet(o, data, side);
    if (outs[LOCAL] && !in_clk_reset) begin
      int mask = pkt_mask(data);
      for (int k = 0; k < 8; k++)
        if (mask[k] && pkt_type(data) <= T_BROADCAST && first_spike_cycle[k] < 0) first_spike_cycle[k] = cycle;
      model.deliver(data);
      route_core_packets();
    end
  endfunction

  function automatic void packet_received(int side, bit [63:0] data);
    int found = -1;
    int blocked = -1;
    if (probing) return;
    for (int i = 0; i < expected[side].size(); i++) begin
      bit earlier = 0;
      if ((expected[side][i].data & expected[side][i].mask) != (data & expected[side][i].mask)) continue;
      if (!expected[side][i].optional)
        for (int j = 0; j < i; j++)
          if (expected[side][j].source == expected[side][i].source && !expected[side][j].optional) earlier = 1;
      if (!earlier) begin
        found = i;
        break;
      end
      if (blocked < 0) blocked = i;
    end
    if (found < 0 && blocked >= 0) begin
      fail($sformatf("%s out %016h overtook an earlier packet from source %0d", port_name(side), data,
                     expected[side][blocked].source));
      found = blocked;
    end
    if (found < 0) begin
      fail($sformatf("unexpected packet %016h at %s out", data, port_name(side)));
      return;
    end
    begin
      int source = expected[side][found].source;
      if (source >= 16) begin
        model.core[source - 16].response_sent();
        read_outstanding[source - 16] = 0;
        response_cycle[source - 16] = cycle;
      end else if (source >= 8 && fanout_cycle[source - 8] < 0) begin
        fanout_cycle[source - 8] = cycle;
      end
    end
    if (!expected[side][found].optional) required_count--;
    expected[side].delete(found);
    note("mesh output matched");
  endfunction

  function automatic void all_optional();
    for (int o = 0; o < 4; o++) foreach (expected[o][i]) expected[o][i].optional = 1;
    required_count = 0;
  endfunction

  // Mesh neighbours
  typedef bit [63:0] packet_queue_t[$];
  packet_queue_t send_queue [4];
  int gap_percent [4] = '{0, 0, 0, 0};
  int stall_percent [4] = '{0, 0, 0, 0};
  bit hold_output [4] = '{0, 0, 0, 0};
  int port_in_count [4] = '{0, 0, 0, 0};
  int port_out_count [4] = '{0, 0, 0, 0};
  int clk_low_edges = 0;
  int clk_high_edges = 0;
  bit clk_reset_seen = 0;

  // Configuration ring host
  bit [7:0] ring_tx [$];
  bit [7:0] ring_rx [$];
  bit [31:0] ring_frames [$];
  bit [31:0] ring_expect [$];
  int ring_stall_percent = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_reset_seen = 0;
  longint ring_cycle = 0;

  // Mesh neighbours, driven on the falling edge and sampled on the rising edge
  bit taken [4] = '{0, 0, 0, 0};

  function void drive_mesh();
    for (int s = 0; s < 4; s++) begin
      if (!vif.in_valid[s] || taken[s]) begin
        if (send_queue[s].size() > 0 && $urandom_range(99) >= gap_percent[s]) begin
          vif.in_valid[s] = 1'b1;
          vif.in_data[s] = send_queue[s].pop_front();
        end else begin
          vif.in_valid[s] = 1'b0;
        end
      end
      taken[s] = 0;
      vif.out_ready[s] = !hold_output[s] && ($urandom_range(99) >= stall_percent[s]);
    end
  endfunction

  function void sample_mesh();
    cycle++;

    // Reset windows of the clk domain
    if (!vif.rst_n) begin
      clk_low_edges++;
      clk_high_edges = 0;
    end else begin
      clk_high_edges++;
    end
    if ((!vif.rst_n && clk_low_edges >= 6) || (vif.rst_n && clk_high_edges <= 3 && clk_low_edges >= 6)) begin
      for (int s = 0; s < 4; s++)
        if (vif.in_ready[s] === 1'b1 || vif.out_valid[s] === 1'b1)
          fail($sformatf("%s port shows ready or valid while the cluster is in reset", port_name(s)));
      note("mesh ports low in reset");
    end
    if (vif.rst_n && clk_high_edges > 3) clk_low_edges = 0;

    // Outputs mean nothing until the first reset has acted
    if (clk_low_edges >= 6) clk_reset_seen = 1;
    if (!clk_reset_seen) return;

    for (int s = 0; s < 4; s++) begin
      if (vif.in_valid[s] && vif.in_ready[s] === 1'b1) begin
        taken[s] = 1;
        port_in_count[s]++;
        packet_accepted(s, vif.in_data[s]);
      end
      if (vif.out_valid[s] === 1'b1 && vif.out_ready[s]) begin
        port_out_count[s]++;
        packet_received(s, vif.out_data[s]);
      end
    end

    // Counters clear in reset
    if (!vif.rst_n)
      for (int s = 0; s < 4; s++) begin
        port_in_count[s] = 0;
        port_out_count[s] = 0;
      end
  endfunction

  // Ring host; a byte is presented until taken, and a ring reset may flush it
  function void drive_ring();
    vif.ring_in_valid = ring_tx.size() > 0;
    vif.ring_in_data = ring_tx.size() > 0 ? ring_tx[0] : 8'd0;
    vif.ring_out_ready = $urandom_range(99) >= ring_stall_percent;
  endfunction

  function void sample_ring();
    ring_cycle++;
    if (!vif.ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
    end
    if ((!vif.ring_rst_n && ring_low_edges >= 6) || (vif.ring_rst_n && ring_high_edges <= 3 && ring_low_edges >= 6)) begin
      if (vif.ring_in_ready === 1'b1 || vif.ring_out_valid === 1'b1)
        fail("ring port shows ready or valid while the ring is in reset");
      note("ring ports low in ring reset");
    end
    if (vif.ring_rst_n && ring_high_edges > 3) ring_low_edges = 0;
    if (ring_low_edges >= 6) ring_reset_seen = 1;
    if (!ring_reset_seen) return;
    if (clk_low_edges >= 30 && !vif.rst_n) begin
      if (vif.ring_in_ready === 1'b1) fail("ring_in_ready high while the clk domain is in reset");
      note("ring_in_ready low in clk reset");
    end

    if (vif.ring_in_valid && vif.ring_in_ready === 1'b1 && ring_tx.size() > 0) void'(ring_tx.pop_front());
    if (vif.ring_out_valid === 1'b1 && vif.ring_out_ready) begin
      ring_rx.push_back(vif.ring_out_data);
      if (ring_rx.size() == 4) begin
        ring_frames.push_back({ring_rx[0], ring_rx[1], ring_rx[2], ring_rx[3]});
        ring_rx.delete();
      end
    end
    if (!vif.ring_rst_n) ring_rx.delete();
  endfunction

  // Ring access
  task automatic ring_send(int command, int hop, int address, int data);
    bit [31:0] frame = make_frame(command, hop, address, data);
    for (int b = 3; b >= 0; b--) ring_tx.push_back(frame[8 * b +: 8]);
    ring_expect.push_back(frame_result(frame));
  endtask

  task automatic ring_receive(output bit [15:0] data);
    bit [31:0] frame;
    bit [31:0] wanted;
    longint start = ring_cycle;
    while (ring_frames.size() == 0) begin
      @(posedge vif.ring_clk);
      if (ring_cycle - start > 4000) begin
        fail("no frame at ring_out");
        data = 0;
        return;
      end
    end
    frame = ring_frames.pop_front();
    wanted = ring_expect.pop_front();
    if (frame[31:16] != wanted[31:16] || (wanted[31:30] != C_RESPONSE && frame[15:0] != wanted[15:0]))
      fail($sformatf("ring frame %08h, expected %08h", frame, wanted));
    note("ring frame order and format");
    data = frame[15:0];
  endtask

  function automatic void ring_model_write(int hop, int address, bit [15:0] data);
    if (hop > 8) return;
    if (hop > 0) begin
      model.core[hop_core(hop)].write_register(address, data);
    end else if (address == S_COORD) begin
      model.set_coord(data);
    end else if (address >= S_PKT_BASE && address < S_PKT_BASE + 8) begin
      int side = (address - S_PKT_BASE) / 2;
      if ((address - S_PKT_BASE) % 2 == 0) port_in_count[side] = 0;
      else port_out_count[side] = 0;
    end
  endfunction

  task automatic ring_write(int hop, int address, int data);
    bit [15:0] ack;
    ring_send(C_WRITE, hop, address, data);
    ring_receive(ack);
    ring_model_write(hop, address, 16'(data));
  endtask

  task automatic ring_read(int hop, int address, output bit [15:0] data);
    ring_send(C_READ, hop, address, 0);
    ring_receive(data);
  endtask

  function automatic bit [15:0] register_model(int hop, int address);
    if (hop == 0) begin
      if (address == S_COORD) return model.coord();
      if (address >= S_PKT_BASE && address < S_PKT_BASE + 8) begin
        int side = (address - S_PKT_BASE) / 2;
        return 16'((address - S_PKT_BASE) % 2 == 0 ? port_in_count[side] : port_out_count[side]);
      end
      return 16'd0;
    end
    return model.core[hop_core(hop)].read_register(address);
  endfunction

  task automatic check_register(int hop, int address, string what);
    bit [15:0] data;
    bit [15:0] wanted;
    bit [15:0] mask = (hop == 0) ? 16'hffff : register_mask(address);
    ring_read(hop, address, data);
    wanted = register_model(hop, address);
    if ((data & mask) != (wanted & mask))
      fail($sformatf("hop %0d register %02h (%s) reads %04h, expected %04h", hop, address, what, data, wanted));
    note(what);
  endtask

  task automatic check_counters(string what);
    int hops [$];
    int addresses [$];
    bit [15:0] data;
    for (int hop = 1; hop <= 8; hop++)
      for (int a = R_SWEEPS; a <= R_TAG_MISS; a++) begin
        hops.push_back(hop);
        addresses.push_back(a);
      end
    for (int a = S_PKT_BASE; a < S_PKT_BASE + 8; a++) begin
      hops.push_back(0);
      addresses.push_back(a);
    end
    foreach (hops[i]) ring_send(C_READ, hops[i], addresses[i], 0);
    foreach (hops[i]) begin
      bit [15:0] wanted = register_model(hops[i], addresses[i]);
      ring_receive(data);
      if (data != wanted)
        fail($sformatf("hop %0d register %02h reads %04h, expected %04h (%s)", hops[i], addresses[i], data,
                       wanted, what));
    end
    note(what);
  endtask

  task automatic ring_write_cores(int address, int data);
    bit [15:0] ack;
    for (int hop = 1; hop <= 8; hop++) ring_send(C_WRITE, hop, address, data);
    for (int hop = 1; hop <= 8; hop++) begin
      ring_receive(ack);
      ring_model_write(hop, address, 16'(data));
    end
  endtask

  // Quiescence of all nine nodes over two successive passes
  task automatic wait_quiescent(int max_passes = 40);
    bit [15:0] previous [$];
    bit [15:0] current [$];
    bit [15:0] data;
    int passes = 0;
    bit done = 0;
    while (!done) begin
      bit idle = 1;
      current.delete();
      ring_send(C_READ, 0, S_STATUS, 0);
      for (int a = S_PKT_BASE; a < S_PKT_BASE + 8; a++) ring_send(C_READ, 0, a, 0);
      for (int hop = 1; hop <= 8; hop++) begin
        ring_send(C_READ, hop, R_STATUS, 0);
        ring_send(C_READ, hop, R_PKT_IN, 0);
        ring_send(C_READ, hop, R_PKT_OUT, 0);
      end
      for (int i = 0; i < 33; i++) begin
        ring_receive(data);
        if ((i == 0 || (i >= 9 && (i - 9) % 3 == 0)) && !data[0]) idle = 0;
        current.push_back(data);
      end
      done = idle && previous.size() == current.size() && previous == current;
      previous = current;
      passes++;
      if (passes > max_passes) begin
        fail("cluster never quiescent");
        return;
      end
    end
    note("status contract polled");

    // Step of each core once quiescent
    for (int k = 0; k < 8; k++) begin
      bit [15:0] status = current[9 + 3 * (core_hop(k) - 1)];
      if (int'(status[3:2]) != model.core[k].step_number() || !status[1] || status[4])
        fail($sformatf("core %0d STATUS %04h, expected step %0d, walk done, not sweeping", k, status,
                       model.core[k].step_number()));
    end
    note("core STATUS step when quiescent");
    model.quiet();
  endtask

  // Mesh traffic tasks
  function automatic int next_serial();
    serial = (serial + 1) & 32'h007fffff;
    return serial;
  endfunction

  task automatic send(int side, bit [63:0] data);
    send_queue[side].push_back(data);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge vif.clk);
  endtask

  task automatic wait_sent(int limit = 200000);
    longint start = cycle;
    while (send_queue[0].size() + send_queue[1].size() + send_queue[2].size() + send_queue[3].size() > 0
           || vif.in_valid[0] || vif.in_valid[1] || vif.in_valid[2] || vif.in_valid[3]) begin
      @(posedge vif.clk);
      if (cycle - start > limit) begin
        fail("mesh inputs never accepted the queued packets");
        return;
      end
    end
  endtask

  task automatic drain(int limit = 200000);
    longint start = cycle;
    wait_sent(limit);
    while (required_count > 0) begin
      @(posedge vif.clk);
      if (cycle - start > limit) begin
        for (int o = 0; o < 4; o++)
          foreach (expected[o][i])
            if (!expected[o][i].optional && i < 4)
              fail($sformatf("packet %016h from source %0d never left at %s", expected[o][i].data,
                             expected[o][i].source, port_name(o)));
        for (int o = 0; o < 4; o++) expected[o].delete();
        required_count = 0;
        return;
      end
    end
    note("every expected packet delivered");
  endtask

  // Destinations seen from (1,1) of a 4 x 4 mesh
  function automatic void destination(int side, output int x, output int y);
    case (side)
      EAST:  begin x = 2 + $urandom_range(5); y = $urandom_range(7); end
      WEST:  begin x = 0; y = 1 + $urandom_range(6); end
      NORTH: begin x = model.x; y = model.y + 1 + $urandom_range(6 - model.y); end
      SOUTH: begin x = model.x; y = 0; end
      default: begin x = model.x; y = model.y; end
    endcase
  endfunction

  // Output a unicast from this input may legally take (X before Y, no turn back)
  function automatic int legal_output(int in_side);
    int choices[$];
    if (in_side == WEST) choices = '{EAST, NORTH, SOUTH, LOCAL};
    else if (in_side == EAST) choices = '{WEST, NORTH, SOUTH, LOCAL};
    else if (in_side == NORTH) choices = '{SOUTH, LOCAL};
    else choices = '{NORTH, LOCAL};
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic int step_now();
    return model.core[0].step_number();
  endfunction

  // Table access through the mesh
  task automatic table_write(int side, int mask, int select, int address, bit [63:0] value);
    send(side, make_write($urandom_range(3), model.x, model.y, mask, select, 0, address, value[31:0]));
    if (table_wide(select))
      send(side, make_write($urandom_range(3), model.x, model.y, mask, select, 1, address, value[63:32]));
  endtask

  task automatic table_read(int side, int core, int select, int half, int address, int return_side);
    int rx, ry;
    longint start = cycle;
    while (read_outstanding[core]) begin
      @(posedge vif.clk);
      if (cycle - start > 100000) begin
        fail($sformatf("read response of core %0d never came", core));
        read_outstanding[core] = 0;
      end
    end
    destination(return_side, rx, ry);
    read_outstanding[core] = 1;
    send(side, make_read($urandom_range(3), model.x, model.y, 1 << core, select, half, address, rx, ry, 0));
  endtask

  task automatic wait_reads(int limit = 100000);
    longint start = cycle;
    while (read_outstanding != 0) begin
      @(posedge vif.clk);
      if (cycle - start > limit) begin
        fail($sformatf("read responses outstanding %02h", read_outstanding));
        read_outstanding = 0;
      end
    end
  endtask

  // Reset sequences
  task automatic clk_reset(int length = 12);
    @(negedge vif.clk);
    vif.rst_n = 1'b0;
    in_clk_reset = 1;
    all_optional();
    read_outstanding = 0;
    repeat (length) @(posedge vif.clk);
    model.reset();
    @(negedge vif.clk);
    vif.rst_n = 1'b1;
    in_clk_reset = 0;
  endtask

  task automatic ring_reset(int length = 6);
    @(negedge vif.ring_clk);
    vif.ring_rst_n = 1'b0;
    repeat (length) @(posedge vif.ring_clk);
    ring_tx.delete();
    ring_frames.delete();
    ring_expect.delete();
    @(negedge vif.ring_clk);
    vif.ring_rst_n = 1'b1;
  endtask

  // Engine count by probing the state memories of engines 3 to 5
  task automatic probe_engines();
    bit [63:0] seen [$];
    engines = 3;
    for (int e = 3; e < 6; e++) begin
      send(WEST, make_write(0, 1, 1, 8'h01, 10 + e, 0, 0, 32'h5a5a0000 | e));
      send(WEST, make_write(0, 1, 1, 8'h01, 10 + e, 1, 0, 32'h0));
      send(WEST, make_read(0, 1, 1, 8'h01, 10 + e, 0, 0, 0, 1, 0));
      while (seen.size() == 0) begin
        @(posedge vif.clk);
        if (vif.out_valid[WEST] === 1'b1 && vif.out_ready[WEST]) seen.push_back(vif.out_data[WEST]);
      end
      if (seen[0][31:0] == (32'h5a5a0000 | e)) engines = e + 1;
      seen.delete();
    end
  endtask

  task automatic bring_up(int x = 1, int y = 1);
    bit [15:0] data;
    bit [15:0] coord = {4'd0, 3'd3, 3'd3, 3'(y), 3'(x)};
    for (int o = 0; o < 4; o++) expected[o].delete();
    required_count = 0;
    probing = 1;
    model = new(6);
    vif.ring_rst_n = 1'b0;
    vif.rst_n = 1'b0;
    wait_cycles(40);

    // The first frame waits at ring_in from the first cycle after reset
    ring_send(C_WRITE, 0, S_COORD, coord);
    @(negedge vif.clk);
    vif.ring_rst_n = 1'b1;
    vif.rst_n = 1'b1;
    ring_receive(data);
    ring_read(0, S_COORD, data);
    if (data != coord) fail($sformatf("COORD reads %04h after the first write", data));
    note("ring access in the first cycle after reset");

    // Engines, before the model exists
    probe_engines();
    model = new(engines);
    model.set_coord(coord);
    wait_cycles(20);
    probing = 0;
    for (int a = S_PKT_BASE; a < S_PKT_BASE + 8; a++) ring_write(0, a, 0);
    for (int a = R_PKT_IN; a <= R_TAG_MISS; a++) ring_write(core_hop(0), a, 0);
    $display("engines %0d", engines);
    for (int k = 0; k < 8; k++) first_spike_cycle[k] = -1;
  endtask

  // Common table images
  task automatic silent_axon(int side, int mask = 8'hff);
    table_write(side, mask, 0, 255, {32'd0, 8'hee, 2'd0, 8'd0, 7'd0, 7'd0});
  endtask

  function automatic bit [63:0] state_word(int v, int current, int threshold, int group);
    return {16'(v), 24'(current), 16'(threshold), 2'(group), 6'd0};
  endfunction

  task automatic init_states(int side, int threshold, int group = 0, int mask = 8'hff);
    for (int e = 0; e < engines; e++)
      for (int n = 0; n < 64; n++) table_write(side, mask, 10 + e, n, state_word(0, 0, threshold, group));
  endtask

  function automatic bit [63:0] spike_to(int kind, int mask, int tag, int axon, int phase);
    return make_spike(kind, phase, model.x, model.y, mask, model.x, model.y, tag, axon, next_serial());
  endfunction

  // Type 2 entries over every engine, count rounds each
  function automatic bit [63:0] full_entry(bit partner, int engine_mask, int n0, int rounds, int l0);
    bit [63:0] entry = 0;
    entry[63] = partner;
    entry[61:56] = 6'(engine_mask);
    entry[55:50] = 6'(n0);
    entry[49:44] = 6'(rounds - 1);
    entry[43:34] = 10'(l0);
    return entry;
  endfunction

  function automatic bit [31:0] fanin_directory(int tag, int kind, int base, int entries, int g);
    return {8'(tag), 2'(kind), 8'(base), 7'(entries), 7'(g)};
  endfunction

  function automatic bit [31:0] fanout_directory(int axon, int base, int entries);
    return {8'(axon), 7'(base), 8'(entries), 9'd0};
  endfunction

  task automatic load_weights(int side, int words, int seed_offset);
    for (int e = 0; e < engines; e++)
      for (int w = 0; w < words; w++) begin
        bit [63:0] value;
        for (int lane = 0; lane < 4; lane++)
          value[16 * lane +: 16] = 16'($urandom_range(600) - 300 + seed_offset);
        table_write(side, 8'hff, 4 + e, w, value);
      end
  endtask

  // Tick for the current step to every core, on the status contract
  task automatic tick(int side = SOUTH, int mask = 8'hff);
    wait_quiescent();
    send(side, make_tick(step_now(), model.x, model.y, model.x, model.y, mask));
    wait_sent();
    note("tick sent on quiescence");
  endtask

  task automatic check_states(int side, int return_side, int neurons);
    for (int n = 0; n < neurons; n++)
      for (int e = 0; e < engines; e++)
        for (int half = 0; half < 2; half++)
          for (int k = 0; k < 8; k++) table_read(side, k, 10 + e, half, (n * 13 + k) % 64, return_side);
    wait_reads();
    note("state words read back");
  endtask

  // Runs

  // Random traffic
  function automatic void set_stalls(int gap, int stall, int ring_stall);
    for (int s = 0; s < 4; s++) begin
      gap_percent[s] = gap;
      stall_percent[s] = stall;
    end
    ring_stall_percent = ring_stall;
  endfunction

  // A unicast packet of any type through this input, or into the cores with a silent or missing tag
  function automatic bit [63:0] random_unicast(int in_side);
    int out = legal_output(in_side);
    int x, y;
    int kind;
    bit [63:0] p;
    destination(out, x, y);
    kind = int'($urandom_range(7));
    if (kind >= 1 && kind <= 3) kind = 0;
    p = {$urandom, $urandom};
    p[63:61] = 3'(kind);
    p[58:56] = 3'(x);
    p[55:53] = 3'(y);
    if (model.outputs(p, in_side) == 5'b10000) begin
      p[63:61] = 3'(T_UNICAST);
      p[60:59] = 2'(step_now());
      p[38:31] = $urandom_range(1) ? 8'hee : 8'h17;
      p[30:23] = 8'd255;
    end
    p[22:0] = 23'(next_serial());
    return p;
  endfunction

  // A region multicast, tick or broadcast from a random source whose tree passes this cluster
  function automatic bit find_source(int x_lo, int x_hi, int y_lo, int y_hi, output int side);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int sx = $urandom_range(3);
      int sy = $urandom_range(3);
      if (sy == model.y) begin
        if (sx < model.x && model.x <= x_hi) begin side = WEST; return 1; end
        if (sx > model.x && x_lo <= model.x) begin side = EAST; return 1; end
      end else if (x_lo <= model.x && model.x <= x_hi) begin
        if (sy < model.y && model.y <= y_hi) begin side = SOUTH; return 1; end
        if (sy > model.y && y_lo <= model.y) begin side = NORTH; return 1; end
      end
    end
    return 0;
  endfunction

  function automatic bit random_multicast(output int side, output bit [63:0] p);
    int kind = $urandom_range(2) == 0 ? T_BROADCAST : ($urandom_range(3) == 0 ? T_TICK : T_REGION);
    int x_lo = $urandom_range(3);
    int x_hi = x_lo + $urandom_range(3 - x_lo);
    int y_lo = $urandom_range(3);
    int y_hi = y_lo + $urandom_range(3 - y_lo);
    int mask = $urandom_range(255);
    if (kind == T_BROADCAST) begin
      x_lo = 0;
      y_lo = 0;
      x_hi = model.mesh_x;
      y_hi = model.mesh_y;
    end
    if (!find_source(x_lo, x_hi, y_lo, y_hi, side)) return 0;
    if (kind == T_TICK) begin
      // Ticks that reach the cores are two steps ahead, so they are only counted
      p = make_tick(step_now() + 2, x_lo, y_lo, x_hi, y_hi, mask);
    end else begin
      p = make_spike(kind, step_now(), x_lo, y_lo, mask, x_hi, y_hi, $urandom_range(1) ? 8'hee : 8'h17, 255,
                     next_serial());
      if (kind == T_BROADCAST) begin
        p[58:53] = 6'($urandom);
        p[44:39] = 6'($urandom);
      end
    end
    return 1;
  endfunction

  bit scratch_written [int];

  task automatic random_traffic(int packets, int local_writes = 0);
    for (int i = 0; i < packets; i++) begin
      int side = $urandom_range(3);
      bit [63:0] p;
      if ($urandom_range(2) == 0 && random_multicast(side, p)) begin
        send(side, p);
      end else if (local_writes != 0 && $urandom_range(7) == 0) begin
        int mask = $urandom_range(255);
        int address = 100 + 25 * side + $urandom_range(24);
        send(side, make_write($urandom_range(3), model.x, model.y, mask, 0, 0, address, $urandom));
        for (int k = 0; k < 8; k++) if (mask[k]) scratch_written[256 * k + address] = 1;
      end else begin
        send(side, random_unicast(side));
      end
    end
  endtask

  // Fan-in and weight images used by the spiking runs
  task automatic load_spiking_tables(int side, bit partner = 0);
    // Axon 10: four type 2 entries over every engine
    table_write(side, 8'hff, 0, 10, fanin_directory(8'h31, 2, 16, 4, 0));
    for (int j = 0; j < 4; j++) table_write(side, 8'hff, 1, 16 + j, full_entry(partner, 6'h3f, 16 * j, 64, 0));

    // Axon 11: type 0 and 1 items, one of them for the partner
    table_write(side, 8'hff, 0, 11, fanin_directory(8'h32, 1, 20, 2, 3));
    table_write(side, 8'hff, 1, 20, {1'b1, 1'b0, 3'd0, 6'd5, 5'd2, 1'b1, 1'b1, 3'd1, 6'd7, 5'd1,
                                     1'b1, 1'b0, 3'd2, 6'd9, 5'd3, 1'b0, 15'd0});
    table_write(side, 8'hff, 1, 21, {1'b1, 1'b0, 3'd0, 6'd5, 5'd0, 1'b1, 1'b0, 3'd0, 6'd5, 5'd4,
                                     1'b1, 1'b1, 3'd1, 6'd63, 5'd0, 1'b1, 1'b0, 3'd7, 6'd1, 5'd0});

    // Axon 12: type 3 convolution entry with g = 5
    table_write(side, 8'hff, 0, 12, fanin_directory(8'h33, 3, 30, 1, 5));
    table_write(side, 8'hff, 1, 30, {1'b0, 1'b0, 6'h3f, 6'd33, 6'd7, 44'd0});

    silent_axon(side);
    load_weights(side, 16, 0);
  endtask

  // Readout neurons keep their current, so their words show every accumulate of the run
  task automatic offline_group(int group);
    ring_write_cores(R_GROUP + 4 * group, 3);
  endtask

  // ------------------------------------------------------------------
  // Unicast from every side, every core mask, table read-back
  task automatic test_unicast();
    bring_up();
    set_stalls(20, 20, 20);

    // Pass-through of every unicast type to every other side
    for (int s = 0; s < 4; s++)
      for (int o = 0; o < 4; o++) begin
        if (o == s) continue;
        for (int i = 0; i < 5; i++) begin
          int kinds [5] = '{0, 4, 5, 6, 7};
          int x, y;
          bit [63:0] p = {$urandom, $urandom};
          destination(o, x, y);
          p[63:61] = 3'(kinds[i]);
          p[58:56] = 3'(x);
          p[55:53] = 3'(y);
          p[22:0] = 23'(next_serial());
          send(s, p);
        end
      end
    drain();
    note("unicast pass-through, every type and side");

    // A word for each core, then one masked write for each of the 256 masks
    silent_axon(WEST);
    for (int k = 0; k < 8; k++)
      for (int a = 0; a < 256; a++) table_write(k % 4, 1 << k, 2, a, {32'd0, 8'(k), 8'(a), 16'h1234});
    wait_quiescent();
    for (int m = 0; m < 256; m++) table_write(m % 4, m, 2, m, {32'd0, 8'(m), 8'(m), 16'habcd});
    wait_quiescent();
    note("distributor, every core mask");

    // Read every word of every core back, responses leaving on every side
    for (int a = 0; a < 256; a++)
      for (int k = 0; k < 8; k++) table_read((a + k) % 4, k, 2, 0, a, (a + 2 * k) % 4);
    wait_reads();
    note("table read-back through the mesh");

    // Every core mask from every side, counted as tag misses
    for (int s = 0; s < 4; s++)
      for (int m = 0; m < 256; m++) send(s, spike_to(T_UNICAST, m, 8'h17, 255, step_now()));
    drain();
    note("every core mask from every side");

    // Spikes, reserved packets and responses into the cores
    for (int i = 0; i < 64; i++) begin
      int mask = $urandom_range(255);
      int kind = (i % 8 == 7) ? T_RESERVED : ((i % 8 == 6) ? T_RESPONSE : T_UNICAST);
      bit [63:0] p = spike_to(T_UNICAST, mask, (i % 2) ? 8'hee : 8'h17, 255, step_now());
      p[63:61] = 3'(kind);
      send(i % 4, p);
    end
    for (int k = 0; k < 8; k++)
      send(k % 4, make_read(0, model.x, model.y, 1 << k, 0, 0, 255, model.x, model.y, $urandom_range(255)));
    drain();
    wait_quiescent();
    check_counters("core and spine counters");

    // A write of any value clears a counter
    ring_write(core_hop(2), R_PKT_IN, 16'hbeef);
    ring_write(core_hop(6), R_TAG_MISS, 16'h0001);
    ring_write(0, S_PKT_BASE + 1, 16'h7777);
    check_counters("counters cleared by any write");
  endtask

  // One region multicast for every rectangle that reaches this cluster through each side
  task automatic every_rectangle();
    for (int s = 0; s < 4; s++)
      for (int x_lo = 0; x_lo < 4; x_lo++)
        for (int x_hi = x_lo; x_hi < 4; x_hi++)
          for (int y_lo = 0; y_lo < 4; y_lo++)
            for (int y_hi = y_lo; y_hi < 4; y_hi++) begin
              bit reaches;
              case (s)
                WEST:  reaches = model.x > 0 && model.x <= x_hi;
                EAST:  reaches = model.x < 3 && x_lo <= model.x;
                SOUTH: reaches = model.y > 0 && x_lo <= model.x && model.x <= x_hi && model.y <= y_hi;
                default: reaches = model.y < 3 && x_lo <= model.x && model.x <= x_hi && y_lo <= model.y;
              endcase
              if (!reaches) continue;
              send(s, make_spike(T_REGION, step_now(), x_lo, y_lo, $urandom_range(255), x_hi, y_hi,
                                 $urandom_range(1) ? 8'hee : 8'h17, 255, next_serial()));
            end
    drain();
  endtask

  // ------------------------------------------------------------------
  // Region multicast from sources inside and outside the region, broadcast and ticks
  task automatic test_multicast();
    int coords [5][2] = '{'{1, 1}, '{2, 0}, '{0, 0}, '{3, 3}, '{1, 2}};
    bring_up();
    set_stalls(20, 20, 20);
    silent_axon(WEST);
    wait_quiescent();

    // Every rectangle from every side that a source could use, then broadcast and ticks, at five places
    foreach (coords[c]) begin
      ring_write(0, S_COORD, {4'd0, 3'd3, 3'd3, 3'(coords[c][1]), 3'(coords[c][0])});
      every_rectangle();
      for (int s = 0; s < 4; s++) begin
        send(s, make_spike(T_BROADCAST, step_now(), 0, 0, $urandom_range(255), 0, 0, 8'h17, 255, next_serial()));
        send(s, make_tick(step_now() + 2, 0, 0, 3, 3, $urandom_range(255)));
        send(s, make_tick(step_now(), 0, 0, 3, 3, 0));
      end
      random_traffic(200);
      drain();
      wait_quiescent();
    end
    note("region multicast, every rectangle and side, at five coordinates");
    note("broadcast and ticks at five coordinates");

    ring_write(0, S_COORD, {4'd0, 3'd3, 3'd3, 3'd1, 3'd1});
    wait_quiescent();
    check_counters("core and spine counters");
  endtask

  // ------------------------------------------------------------------
  // Every input busy in every cycle while the walks send to every side and back into the cores
  task automatic test_saturate();
    bring_up();
    set_stalls(0, 10, 0);
    silent_axon(WEST);
    init_states(WEST, 16'h7fff);
    for (int n = 0; n < 16; n++) table_write(WEST, 8'hff, 10, n, state_word(0, 0, -32768, 0));
    for (int n = 0; n < 16; n++) table_write(WEST, 8'hff, 2, n, fanout_directory(255, 0, 4));
    for (int k = 0; k < 8; k++) begin
      int others = $urandom_range(255) & ~(1 << k);
      table_write(WEST, 1 << k, 3, 0, make_spike(T_UNICAST, 0, 7, 1, 0, 0, 0, 8'h51, 0, k));
      table_write(WEST, 1 << k, 3, 1, make_spike(T_UNICAST, 0, 0, 2, 0, 0, 0, 8'h52, 0, k));
      table_write(WEST, 1 << k, 3, 2, make_spike(T_UNICAST, 0, 1, 1, others, 0, 0, 8'hee, 0, k));
      table_write(WEST, 1 << k, 3, 3, make_spike(T_REGION, 0, 0, 1, others, 3, 2, 8'h17, 0, k));
    end
    wait_quiescent();

    tick(SOUTH);
    random_traffic(2400, 1);
    for (int k = 0; k < 8; k++) table_read(k % 4, k, 0, 0, 255, (k + 1) % 4);
    wait_sent(60000);
    note("inputs saturated during the walks");
    drain(60000);
    wait_quiescent();
    for (int a = 100; a < 200; a += 7)
      for (int k = 0; k < 8; k++) if (scratch_written.exists(256 * k + a)) table_read(k % 4, k, 0, 0, a, k % 4);
    wait_reads();
    check_counters("core and spine counters");
  endtask

  // ------------------------------------------------------------------
  // Table reads while fan-out walks fill every output
  task automatic test_read_walk();
    int fire_count = 16;
    bring_up();
    set_stalls(10, 0, 10);
    silent_axon(WEST);
    init_states(WEST, 16'h7fff);
    for (int n = 0; n < fire_count; n++) table_write(WEST, 8'hff, 10, n, state_word(0, 0, -32768, 0));
    for (int n = 0; n < fire_count; n++) table_write(WEST, 8'hff, 2, n, fanout_directory(n, 0, 4));
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 4; j++) begin
        int x, y;
        destination(j, x, y);
        table_write(WEST, 1 << k, 3, j, make_spike(T_UNICAST, 0, x, y, 0, 0, 0, 8'h50, 0, (k << 8) | j));
      end
    wait_quiescent();

    // Walks stall on every output
    for (int s = 0; s < 4; s++) hold_output[s] = 1;
    tick(SOUTH);
    wait_cycles(400);
    begin
      bit [15:0] status;
      ring_read(0, S_STATUS, status);
      if (status[0]) fail("spine STATUS idle while packets wait at stalled outputs");
      for (int hop = 1; hop <= 8; hop++) begin
        ring_read(hop, R_STATUS, status);
        if (status[0] || status[1] || status[4] || int'(status[3:2]) != step_now())
          fail($sformatf("core %0d STATUS %04h while its walk is stalled in step %0d", hop_core(hop), status,
                         step_now()));
      end
      note("STATUS busy and walk not done while outputs stall");
    end

    // First read answered, second dropped, while nothing can leave
    for (int k = 0; k < 8; k++) begin
      bit [63:0] second = make_read(0, model.x, model.y, 1 << k, 0, 0, 253, 0, model.y, 0);
      table_read(NORTH, k, 0, 0, 255, k % 4);
      send(NORTH, second);
    end
    for (int i = 0; i < 32; i++) send(EAST, spike_to(T_UNICAST, $urandom_range(255), 8'h17, 255, step_now()));
    table_write(WEST, 8'hff, 0, 254, 32'h00c0ffee);
    wait_sent(3000);
    note("inputs accepted with every output stalled");
    if (read_outstanding != 8'hff) fail("a read response left with every output stalled");

    // Release
    wait_cycles(200);
    for (int s = 0; s < 4; s++) hold_output[s] = 0;
    drain();
    wait_reads();
    for (int k = 0; k < 8; k++) table_read(SOUTH, k, 0, 0, 254, (k + 3) % 4);
    wait_reads();
    note("reads after the walks");
    wait_quiescent();
    check_counters("ERR_READ and counters");
  endtask

  // ------------------------------------------------------------------
  // Mirror partners sending only partner-bound items for many steps
  task automatic test_mirror();
    int steps = 6;
    real words_per_cycle;
    real total = 0;
    bring_up();
    set_stalls(0, 0, 0);
    offline_group(1);
    init_states(WEST, 16'h7fff, 1);
    table_write(WEST, 8'hff, 0, 10, fanin_directory(8'h31, 2, 16, 4, 0));
    for (int j = 0; j < 4; j++) table_write(WEST, 8'hff, 1, 16 + j, full_entry(1, 6'h3f, 16 * j, 64, 0));
    silent_axon(WEST);
    load_weights(WEST, 16, 0);
    wait_quiescent();

    for (int step = 0; step < steps; step++) begin
      longint start;
      longint finish = 0;
      for (int k = 0; k < 8; k++) first_spike_cycle[k] = -1;
      send(SOUTH, spike_to(T_UNICAST, 8'hff, 8'h31, 10, step_now()));
      for (int k = 0; k < 8; k++) table_read(SOUTH, k, 0, 0, 10, EAST);
      wait_reads();
      start = first_spike_cycle[0];
      for (int k = 0; k < 8; k++) if (response_cycle[k] > finish) finish = response_cycle[k];
      words_per_cycle = (4.0 * 64 * engines) / real'(finish - start);
      total += words_per_cycle;
      tick(SOUTH);
    end
    // A long expansion in core l3 with twelve packets queued behind it keeps STATUS busy
    table_write(WEST, 8'h08, 0, 30, fanin_directory(8'h35, 2, 100, 64, 0));
    table_write(WEST, 8'h08, 0, 31, fanin_directory(8'h36, 2, 99, 1, 0));
    for (int j = 0; j < 65; j++) table_write(WEST, 8'h08, 1, 99 + j, full_entry(0, 6'h3f, j, 64, 0));
    wait_quiescent();
    send(SOUTH, spike_to(T_UNICAST, 8'h08, 8'h35, 30, step_now()));
    for (int i = 0; i < 12; i++) send(SOUTH, spike_to(T_UNICAST, 8'h08, 8'h36, 31, step_now()));
    wait_sent();
    wait_cycles(100);
    begin
      bit [15:0] status;
      ring_read(0, S_STATUS, status);
      if (status[0]) fail("spine STATUS idle with packets queued for a busy core");
      ring_read(core_hop(3), R_STATUS, status);
      if (status[0]) fail("core STATUS idle during an expansion");
      note("STATUS busy during a long expansion");
    end
    wait_quiescent();

    $display("partner words per cycle %.3f", total / steps);
    if (total / steps < 0.85) fail($sformatf("mirror link below full rate (%.3f words a cycle)", total / steps));
    note("mirror link near one word a cycle");
    wait_quiescent();
    check_states(WEST, EAST, 6);
    check_counters("SWEEPS and counters");
  endtask

  // ------------------------------------------------------------------
  // Ring access after each reset, ring reset inside a write, clk reset while a write crosses
  task automatic test_ring_reset();
    bit [15:0] data;
    bit [15:0] ack;
    bring_up();
    set_stalls(10, 10, 30);

    // Frames for nodes past the ring, and frames already answered, pass unchanged
    ring_send(C_WRITE, 9, R_KSQ, 16'h1234);
    ring_send(C_READ, 12, S_COORD, 16'h5678);
    ring_send(C_ACK, 3, R_KSQ, 16'h0042);
    ring_send(C_RESPONSE, 0, S_COORD, 16'h0043);
    for (int i = 0; i < 4; i++) ring_receive(ack);
    note("ring frames past hop 8 and answered frames pass through");

    // Read-only and absent registers
    ring_write(core_hop(3), R_STATUS, 16'hffff);
    ring_write(core_hop(3), 8'h40, 16'hffff);
    ring_write(0, S_STATUS, 16'hffff);
    ring_write(0, 8'h20, 16'hffff);
    check_register(core_hop(3), 8'h40, "absent core register reads 0");
    check_register(0, 8'h20, "absent spine register reads 0");
    check_register(0, S_COORD, "spine registers after writes elsewhere");
    ring_write(core_hop(5), R_GROUP + 6, 16'h8001);
    check_register(core_hop(5), R_GROUP + 6, "core group register written over the ring");

    // Ring reset alone, frame waiting from the first cycle
    @(negedge vif.ring_clk);
    vif.ring_rst_n = 1'b0;
    repeat (8) @(posedge vif.ring_clk);
    ring_tx.delete();
    ring_frames.delete();
    ring_expect.delete();
    ring_send(C_WRITE, core_hop(6), R_KSQ, 16'd9);
    #1.0;
    vif.ring_rst_n = 1'b1;
    ring_receive(ack);
    model.core[6].write_register(R_KSQ, 16'd9);
    check_register(core_hop(6), R_KSQ, "ring access after ring reset");
    check_register(0, S_COORD, "registers kept over ring reset");

    // Clk reset alone, frame waiting from the first cycle
    @(negedge vif.clk);
    vif.rst_n = 1'b0;
    in_clk_reset = 1;
    wait_cycles(40);
    ring_send(C_WRITE, core_hop(2), R_KSQ, 16'd11);
    wait_cycles(40);
    model.reset();
    vif.rst_n = 1'b1;
    in_clk_reset = 0;
    ring_receive(ack);
    model.core[2].write_register(R_KSQ, 16'd11);
    check_register(core_hop(2), R_KSQ, "ring write held through clk reset");
    check_register(core_hop(6), R_KSQ, "registers cleared by clk reset");
    check_register(0, S_COORD, "COORD cleared by clk reset");
    ring_write(0, S_COORD, 16'h06c9);

    // Ring reset two bytes into a write
    ring_tx.push_back(8'h00);
    ring_tx.push_back(8'h01);
    while (ring_tx.size() > 0) @(posedge vif.ring_clk);
    repeat (3) @(posedge vif.ring_clk);
    ring_reset();
    check_register(0, S_COORD, "partial frame dropped by ring reset");
    note("ring reset inside a frame");

    // Ring reset at every point of a write's journey: old or new value, never another
    for (int delay = 2; delay < 80; delay += 7) begin
      bit [15:0] previous_value;
      ring_read(core_hop(4), R_IN_SHIFT, previous_value);
      ring_send(C_WRITE, core_hop(4), R_IN_SHIFT, 16'(delay & 15));
      repeat (delay) @(posedge vif.ring_clk);
      ring_reset();
      ring_read(core_hop(4), R_IN_SHIFT, data);
      if ((data & 16'hf) != (previous_value & 16'hf) && (data & 16'hf) != 16'(delay & 15))
        fail($sformatf("IN_SHIFT %04h after ring reset, neither %04h nor %04h", data, previous_value, delay & 15));
      model.core[4].write_register(R_IN_SHIFT, data);
    end
    note("ring reset during a write: old or new value");

    // Clk reset while a write crosses into a core: written or reset value, and the ring goes on
    for (int delay = 4; delay < 90; delay += 9) begin
      ring_send(C_WRITE, core_hop(1), R_KSQ, 16'd5);
      repeat (delay) @(posedge vif.ring_clk);
      clk_reset(20);
      ring_receive(ack);
      ring_read(core_hop(1), R_KSQ, data);
      if ((data & 16'h7f) != 16'd5 && (data & 16'h7f) != 16'd1)
        fail($sformatf("KSQ %04h after clk reset during a write", data));
      model.core[1].write_register(R_KSQ, data);
      ring_write(0, S_COORD, 16'h06c9);
    end
    note("clk reset while a write crosses");

    // The cluster still works
    silent_axon(WEST);
    wait_quiescent();
    for (int s = 0; s < 4; s++) send(s, random_unicast(s));
    drain();
    wait_quiescent();
    check_counters("core and spine counters");
  endtask

  // ------------------------------------------------------------------
  // Ticks on the status contract with spikes between cores of the cluster, and early ticks
  task automatic test_tick();
    int steps = 3;
    bring_up();
    set_stalls(10, 10, 10);
    offline_group(1);
    init_states(WEST, 16'h7fff, 0);
    silent_axon(WEST);
    load_weights(WEST, 17, 0);
    wait_quiescent();

    // Core l0 fires eight neurons a step into core r1
    for (int n = 0; n < 8; n++) table_write(SOUTH, 8'h01, 10, n, state_word(0, 0, -32768, 0));
    for (int n = 0; n < 8; n++) table_write(SOUTH, 8'h01, 2, n, fanout_directory(20, 0, 1));
    table_write(SOUTH, 8'h01, 3, 0, make_spike(T_UNICAST, 0, model.x, model.y, 8'h20, 0, 0, 8'h42, 0, 77));
    table_write(SOUTH, 8'h20, 0, 20, fanin_directory(8'h42, 2, 32, 1, 1));
    table_write(SOUTH, 8'h20, 1, 32, full_entry(0, 6'h3f, 0, 64, 0));
    for (int e = 0; e < engines; e++)
      for (int n = 0; n < 64; n++) table_write(SOUTH, 8'h20, 10 + e, n, state_word(0, 0, 16'h7fff, 1));

    // Spikes from outside to the other cores, accumulated in readout neurons
    table_write(NORTH, 8'hde, 0, 10, fanin_directory(8'h31, 3, 40, 1, 2));
    table_write(NORTH, 8'hde, 1, 40, {1'b0, 1'b0, 6'h3f, 6'd12, 6'd3, 44'd0});
    wait_quiescent();

    for (int step = 0; step < steps; step++) begin
      for (int i = 0; i < 4; i++) send(i, spike_to(T_UNICAST, 8'hde, 8'h31, 10, step_now()));
      tick(SOUTH);
    end
    wait_quiescent();
    check_counters("no late spikes under the status contract");
    check_states(WEST, EAST, 4);

    // Early tick: the spike of that step comes after the sweep and is late
    begin
      int late_step = step_now();
      send(SOUTH, make_tick(late_step, model.x, model.y, model.x, model.y, 8'hff));
      wait_quiescent();
      send(EAST, spike_to(T_UNICAST, 8'hff, 8'h31, 10, late_step));
      send(EAST, make_tick(late_step, model.x, model.y, model.x, model.y, 8'hff));
      send(EAST, make_tick(late_step + 3, model.x, model.y, model.x, model.y, 8'h0f));
      wait_quiescent();
      check_counters("early tick counted as ERR_LATE and ERR_TICK");
    end

    // Cores stay live
    for (int i = 0; i < 4; i++) send(i, spike_to(T_UNICAST, 8'hde, 8'h31, 10, step_now()));
    tick(SOUTH);
    wait_quiescent();
    check_states(WEST, EAST, 4);
    check_counters("live after an early tick");
  endtask

  // ------------------------------------------------------------------
  // Each reset alone in mid-traffic, and a short rst_n pulse
  task automatic test_reset();
    bit [15:0] ack;
    bring_up();
    set_stalls(20, 20, 20);
    silent_axon(WEST);
    table_write(WEST, 8'hff, 0, 200, 32'h13579bdf);
    init_states(NORTH, 16'h7fff);
    wait_quiescent();

    // Clk reset in mid-traffic; inputs stay valid so the first cycle after reset carries a packet
    random_traffic(1200);
    wait_cycles(150);
    clk_reset(40);
    note("clk reset in mid-traffic");
    wait_sent();
    drain();
    ring_write(0, S_COORD, 16'h06c9);
    random_traffic(200);
    drain();
    for (int k = 0; k < 8; k++) table_read(k % 4, k, 0, 0, 200, (k + 1) % 4);
    wait_reads();
    note("tables kept over clk reset");
    wait_quiescent();
    check_counters("counters after clk reset");

    // Ring reset in mid-traffic: mesh traffic is untouched
    random_traffic(400);
    for (int hop = 0; hop <= 8; hop++) ring_send(C_READ, hop, R_STATUS, 0);
    wait_cycles(60);
    @(negedge vif.ring_clk);
    vif.ring_rst_n = 1'b0;
    repeat (6) @(posedge vif.ring_clk);
    ring_tx.delete();
    ring_frames.delete();
    ring_expect.delete();
    ring_send(C_READ, 0, S_COORD, 0);
    #1.0;
    vif.ring_rst_n = 1'b1;
    ring_receive(ack);
    if (ack != model.coord()) fail($sformatf("COORD %04h after ring reset", ack));
    note("ring reset in mid-traffic");
    drain();
    wait_quiescent();
    check_counters("counters kept over ring reset");

    // Pulse shorter than a cycle
    ring_write_cores(R_KSQ, 16'd5);
    @(posedge vif.clk);
    #(clk_period / 4.0);
    vif.rst_n = 1'b0;
    #(clk_period / 4.0);
    vif.rst_n = 1'b1;
    model.reset();
    read_outstanding = 0;
    for (int s = 0; s < 4; s++) begin
      port_in_count[s] = 0;
      port_out_count[s] = 0;
    end
    for (int i = 1; i <= 5; i++) begin
      @(posedge vif.clk);
      if (i >= 4 && (vif.in_ready[0] === 1'b1 || vif.in_ready[1] === 1'b1 || vif.in_ready[2] === 1'b1 || vif.in_ready[3] === 1'b1))
        fail("mesh input ready after a short rst_n pulse");
    end
    note("short rst_n pulse holds ready low");
    wait_cycles(10);
    for (int hop = 1; hop <= 8; hop++) check_register(hop, R_KSQ, "short pulse resets every core");
    check_register(0, S_COORD, "short pulse resets the spine");
    ring_write(0, S_COORD, 16'h06c9);

    // Both partners left reset at the same step
    tick(SOUTH);
    wait_quiescent();
    check_counters("partners step together after a short pulse");
  endtask

  // ------------------------------------------------------------------
  // Random stalls on every valid/ready port with spiking traffic and a step
  task automatic test_stalls();
    bring_up();
    set_stalls($urandom_range(50), $urandom_range(60), $urandom_range(50));
    $display("stalls: input gaps %0d%%, output stalls %0d%%, ring stalls %0d%%", gap_percent[0], stall_percent[0],
             ring_stall_percent);
    for (int s = 0; s < 4; s++) begin
      gap_percent[s] = $urandom_range(50);
      stall_percent[s] = $urandom_range(60);
    end
    offline_group(2);
    init_states(WEST, 16'h7fff, 2);
    load_spiking_tables(WEST);
    ring_write(core_hop(3), R_KSQ, 9);
    wait_quiescent();

    for (int i = 0; i < 24; i++) begin
      int side = $urandom_range(3);
      int axon = 10 + $urandom_range(2);
      send(side, spike_to(T_UNICAST, $urandom_range(255), 8'h30 + axon - 9, axon, step_now()));
      send(side, random_unicast(side));
    end
    random_traffic(400, 1);
    drain();
    tick(NORTH);
    for (int i = 0; i < 8; i++) send(i % 4, spike_to(T_REGION, $urandom_range(255), 8'h33, 12, step_now()));
    drain();
    wait_quiescent();
    check_states(EAST, WEST, 4);
    check_counters("core and spine counters");
  endtask

  // ------------------------------------------------------------------
  // Sustained load on every core, ticks on the status contract.
  // A core's integrate window runs from the cycle its first spike of the step is accepted at a mesh
  // input (or its previous walk's first packet leaves, if later) to the cycle the response of a
  // fan-in read sent behind the spikes leaves the cluster. A fan-in read waits until the fan-in has
  // finished every earlier spike, so the window covers all accumulates plus the port latencies.
  task automatic test_workload();
    int steps = 3;
    int spikes = 5;
    int entries = 8;
    real rate_sum = 0;
    real rate [8];
    longint accumulates [8];
    longint window [8];
    longint previous_fanout [8];
    longint load_start = 0;
    longint load_end = 0;
    bring_up();
    set_stalls(0, 0, 0);

    // Tables: axon 10 expands into eight entries of 64 rounds over every engine
    table_write(WEST, 8'hff, 0, 10, fanin_directory(8'h31, 2, 16, entries, 0));
    for (int j = 0; j < entries; j++) table_write(WEST, 8'hff, 1, 16 + j, full_entry(0, 6'h3f, 8 * j, 64, 0));
    load_weights(WEST, 16, 40);
    init_states(WEST, 16'h7fff, 0);
    for (int e = 0; e < engines; e++)
      for (int n = 0; n < 64; n += 9) table_write(WEST, 8'hff, 10 + e, n, state_word(0, 0, 3000, 0));
    table_write(WEST, 8'hff, 10, 63, state_word(0, 0, -32768, 1));
    for (int n = 0; n < 64 * (engines < 4 ? engines : 4); n++)
      table_write(WEST, 8'hff, 2, n, fanout_directory(n, 0, (n == 63) ? 2 : 1));
    for (int k = 0; k < 8; k++) begin
      table_write(WEST, 1 << k, 3, 0, make_spike(T_UNICAST, 0, 7, 1, 0, 0, 0, 8'h60, 0, k));
      table_write(WEST, 1 << k, 3, 1, make_spike(T_UNICAST, 0, 0, 1, 0, 0, 0, 8'h61, 0, k));
    end
    ring_write(0, S_COORD, 16'h06c9);
    ring_write_cores(R_IN_SHIFT, 2);
    ring_write_cores(R_GROUP + 1, 16'hff9c);
    wait_quiescent();

    for (int k = 0; k < 8; k++) begin
      accumulates[k] = 0;
      window[k] = 0;
      previous_fanout[k] = 0;
    end
    for (int step = 0; step < steps; step++) begin
      longint start;

      // Spikes of the step, then a fan-in read that returns once every spike is expanded
      for (int k = 0; k < 8; k++) first_spike_cycle[k] = -1;
      for (int i = 0; i < spikes; i++) send(WEST, spike_to(T_UNICAST, 8'hff, 8'h31, 10, step_now()));
      for (int k = 0; k < 8; k++) table_read(WEST, k, 0, 0, 10, EAST);
      wait_reads();
      for (int k = 0; k < 8; k++) begin
        start = first_spike_cycle[k];
        if (previous_fanout[k] > start) start = previous_fanout[k];
        window[k] += response_cycle[k] - start;
        accumulates[k] += longint'(spikes) * entries * 64 * engines;
        if (step == 0 && (k == 0 || start < load_start)) load_start = start;
        if (response_cycle[k] > load_end) load_end = response_cycle[k];
      end

      // The first spike of each core's walk marks its sweep done
      for (int k = 0; k < 8; k++) fanout_cycle[k] = -1;
      tick(SOUTH);
      begin
        longint limit = cycle + 20000;
        bit all_seen = 0;
        while (!all_seen && cycle < limit) begin
          @(posedge vif.clk);
          all_seen = 1;
          for (int k = 0; k < 8; k++) if (fanout_cycle[k] < 0) all_seen = 0;
        end
        if (!all_seen) fail($sformatf("fan-out of step %0d missing", step));
        for (int k = 0; k < 8; k++) previous_fanout[k] = fanout_cycle[k];
      end
    end

    for (int k = 0; k < 8; k++) begin
      rate[k] = real'(accumulates[k]) / real'(window[k]);
      rate_sum += rate[k];
      $display("core %0d: %0d accumulates in %0d cycles, %.3f a cycle", k, accumulates[k], window[k], rate[k]);
    end
    $display("FIGURE accumulates_per_cycle %.4f", rate_sum / 8.0);
    $display("FIGURE workload_start_ns %.0f", real'(load_start) * clk_period);
    $display("FIGURE workload_end_ns %.0f", real'(load_end) * clk_period);
    $display("FIGURE engines %0d", engines);
    if (rate_sum / 8.0 < 0.975 * engines) fail($sformatf("accumulates per cycle %.3f below %.3f", rate_sum / 8.0,
                                                         0.975 * engines));
    note("throughput measured");
    drain();
    wait_quiescent();
    check_states(WEST, EAST, 3);
    check_counters("SWEEPS and counters");
  endtask

  // ------------------------------------------------------------------
  // Every core set up apart: registers, every entry type, counters, held mirror words, dropped tree packets
  function automatic bit [15:0] fanin_item(bit partner, int engine, int neuron, int local_axon);
    return {1'b1, partner, 3'(engine), 6'(neuron), 5'(local_axon)};
  endfunction

  // A unicast template with random fields that leaves the cluster on this side
  function automatic bit [63:0] outside_packet(int side);
    int x, y;
    bit [63:0] p = {$urandom, $urandom};
    destination(side, x, y);
    p[63:61] = 3'(T_UNICAST);
    p[58:56] = 3'(x);
    p[55:53] = 3'(y);
    return p;
  endfunction

  task automatic ring_write_list(int hops[$], int addresses[$], int values[$]);
    bit [15:0] ack;
    foreach (hops[i]) ring_send(C_WRITE, hops[i], addresses[i], values[i]);
    foreach (hops[i]) begin
      ring_receive(ack);
      ring_model_write(hops[i], addresses[i], 16'(values[i]));
    end
  endtask

  task automatic check_core_registers(string what);
    int hops [$];
    int addresses [$];
    bit [15:0] data;
    for (int hop = 1; hop <= 8; hop++) begin
      hops.push_back(hop);
      addresses.push_back(R_KSQ);
      hops.push_back(hop);
      addresses.push_back(R_IN_SHIFT);
      for (int a = R_GROUP; a < R_GROUP + 16; a++) begin
        hops.push_back(hop);
        addresses.push_back(a);
      end
    end
    foreach (hops[i]) ring_send(C_READ, hops[i], addresses[i], 0);
    foreach (hops[i]) begin
      bit [15:0] mask = register_mask(addresses[i]);
      bit [15:0] wanted = register_model(hops[i], addresses[i]);
      ring_receive(data);
      if ((data & mask) != (wanted & mask))
        fail($sformatf("hop %0d register %02h reads %04h, expected %04h (%s)", hops[i], addresses[i], data,
                       wanted, what));
    end
    note(what);
  endtask

  // l1's walk stalls at the east output, so l1 cannot sweep and keeps r1's marker. Words that r1 sends
  // in its next step then wait in l1's queue with their credits, and r1 must not read as idle.
  task automatic held_mirror_words();
    bit [15:0] status;
    table_write(WEST, 8'h02, 10, 0, state_word(0, 0, -32768, 0));
    table_write(WEST, 8'h02, 2, 0, fanout_directory(5, 0, 40));
    for (int j = 0; j < 40; j++) table_write(WEST, 8'h02, 3, j, outside_packet(EAST));
    table_write(WEST, 8'h20, 0, 40, fanin_directory(8'h61, 0, 60, 1, 0));
    table_write(WEST, 8'h20, 1, 60, {fanin_item(1, 0, 20, 0), fanin_item(1, 1, 21, 0), fanin_item(1, 2, 22, 0),
                                     fanin_item(1, 0, 23, 0)});
    wait_quiescent();

    // Two steps, the second ending in l1 without a sweep
    hold_output[EAST] = 1;
    for (int i = 0; i < 2; i++) begin
      send(SOUTH, make_tick(step_now(), model.x, model.y, model.x, model.y, 8'hff));
      wait_sent();
      wait_cycles(300);
    end
    send(SOUTH, spike_to(T_UNICAST, 8'h20, 8'h61, 40, step_now()));
    wait_sent();
    wait_cycles(300);

    ring_read(core_hop(5), R_STATUS, status);
    if (status[0] || int'(status[3:2]) != step_now())
      fail($sformatf("core 5 STATUS %04h with words held at its partner, expected busy in step %0d", status,
                     step_now()));
    ring_read(core_hop(1), R_STATUS, status);
    if (status[0] || status[1] || int'(status[3:2]) != (step_now() + 3) % 4)
      fail($sformatf("core 1 STATUS %04h with its walk stalled, expected busy in step %0d", status,
                     (step_now() + 3) % 4));
    note("STATUS busy while mirror words wait behind a marker");

    hold_output[EAST] = 0;
    drain();
    wait_quiescent();
    table_write(WEST, 8'h02, 10, 0, state_word(0, 0, 16'h7fff, 0));
    check_states(WEST, EAST, 2);
    check_counters("counters after held mirror words");
  endtask

  // l3 alone is ticked while r3 expands a long spike with a spike of the same step queued behind table
  // writes. r3 must integrate that spike before it ends the step on l3's marker.
  task automatic marker_with_spike_queued();
    int writes [8] = '{0, 1, 2, 3, 1, 0, 3, 2};
    table_write(WEST, 8'h80, 0, 30, fanin_directory(8'h55, 2, 100, 24, 0));
    for (int j = 0; j < 24; j++) table_write(WEST, 8'h80, 1, 100 + j, full_entry(0, 6'h3f, j, 64, 0));
    table_write(WEST, 8'h80, 0, 31, fanin_directory(8'h56, 2, 130, 1, 1));
    table_write(WEST, 8'h80, 1, 130, full_entry(0, 6'h3f, 40, 4, 2));
    wait_quiescent();

    foreach (writes[i]) begin
      int phase = step_now();
      send(SOUTH, spike_to(T_UNICAST, 8'h80, 8'h55, 30, phase));
      for (int w = 0; w < writes[i]; w++)
        send(SOUTH, make_write(0, model.x, model.y, 8'h80, 0, 0, 200 + w, $urandom));
      send(SOUTH, spike_to(T_UNICAST, 8'h80, 8'h56, 31, phase));
      wait_sent();
      wait_cycles(50);
      send(NORTH, make_tick(phase, model.x, model.y, model.x, model.y, 8'h08));
      wait_sent();
      wait_quiescent();
      send(NORTH, make_tick(phase, model.x, model.y, model.x, model.y, 8'h77));
      wait_sent();
      wait_quiescent();
    end
    note("partner marker with a spike of the step queued");
    check_counters("counters after markers with queued spikes");
  endtask

  // Tree packets that reach nothing from their side are dropped, and each input buffer must stay
  // empty afterwards
  task automatic dropped_tree_packets();
    for (int round = 0; round < 4; round++) begin
      bit [63:0] packets [4];
      packets[WEST] = make_spike(T_REGION, step_now(), 0, 0, $urandom_range(255), model.x - 1, 3, 8'h17, 255,
                                 next_serial());
      packets[EAST] = make_spike(T_REGION, step_now(), model.x + 1, 0, $urandom_range(255), 3, 3, 8'h17, 255,
                                 next_serial());
      packets[SOUTH] = make_spike(T_REGION, step_now(), 0, 0, $urandom_range(255), 3, model.y - 1, 8'h17, 255,
                                  next_serial());
      packets[NORTH] = make_spike(T_REGION, step_now(), 0, model.y + 1, $urandom_range(255), 3, 3, 8'h17, 255,
                                  next_serial());
      for (int s = 0; s < 4; s++) begin
        if (model.outputs(packets[s], s) != 0) fail($sformatf("%s test packet is not dropped", port_name(s)));
        send(s, packets[s]);
      end
      wait_sent();
      wait_cycles(20 + 10 * round);
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 3; i++) send(s, random_unicast(s));
      drain();
    end
    note("tree packets with no copy dropped on every side");
  endtask

  task automatic configure_cores();
    int hops [$];
    int addresses [$];
    int values [$];
    for (int k = 0; k < 8; k++) begin
      int hop = core_hop(k);
      hops = '{hop, hop};
      addresses = '{R_KSQ, R_IN_SHIFT};
      values = '{3 + 2 * k, k % 3};
      for (int g = 0; g < 4; g++) begin
        int kind = (g == 0) ? 0 : ((g == 3 && k % 2 == 1) ? 3 : 1);
        hops = {hops, hop, hop, hop, hop};
        addresses = {addresses, R_GROUP + 4 * g, R_GROUP + 4 * g + 1, R_GROUP + 4 * g + 2, R_GROUP + 4 * g + 3};
        values = {values, ((1 + g) << 8) | (((k + g) % 3 + 1) << 4) | kind, -(40 * g + 7 * k),
                  150 * g + 23 * k - 200, 60 + 17 * g + 5 * k};
      end
      // Written again in reverse order, so that a write which clobbers another register shows
      ring_write_list(hops, addresses, values);
      hops.reverse();
      addresses.reverse();
      values.reverse();
      ring_write_list(hops, addresses, values);
    end
    check_core_registers("KSQ, IN_SHIFT and GROUP of every core");
  endtask

  // Entry types 0 to 3 on axons 20 to 23, each with its own channel, and a walk of eight packets
  // from neuron 1 of every core
  task automatic every_entry_type();
    table_write(WEST, 8'hff, 0, 20, fanin_directory(8'h41, 0, 40, 2, 2));
    table_write(WEST, 8'hff, 1, 40, {fanin_item(0, 3, 4, 9), fanin_item(1, 3, 5, 0), fanin_item(0, 1, 6, 0),
                                     fanin_item(0, 0, 7, 0)});
    table_write(WEST, 8'hff, 1, 41, {fanin_item(0, 2, 8, 0), fanin_item(1, 3, 9, 0), fanin_item(0, 3, 10, 3),
                                     fanin_item(0, 0, 11, 0)});
    table_write(WEST, 8'hff, 0, 21, fanin_directory(8'h42, 1, 44, 2, 3));
    table_write(WEST, 8'hff, 1, 44, {fanin_item(0, 3, 12, 5), fanin_item(0, 3, 13, 17), fanin_item(1, 0, 2, 9),
                                     fanin_item(0, 1, 3, 30)});
    table_write(WEST, 8'hff, 1, 45, {fanin_item(0, 2, 14, 1), 16'd0, fanin_item(1, 3, 15, 22),
                                     fanin_item(0, 3, 4, 11)});
    table_write(WEST, 8'hff, 0, 22, fanin_directory(8'h43, 2, 48, 2, 1));
    table_write(WEST, 8'hff, 1, 48, full_entry(0, 6'h3f, 2, 8, 3));
    table_write(WEST, 8'hff, 1, 49, full_entry(1, 6'h2d, 6, 6, 10));
    table_write(WEST, 8'hff, 0, 23, fanin_directory(8'h44, 3, 52, 2, 5));
    table_write(WEST, 8'hff, 1, 52, {1'b0, 1'b0, 6'h3f, 6'd9, 6'd13, 44'd0});
    table_write(WEST, 8'hff, 1, 53, {1'b1, 1'b0, 6'h1e, 6'd3, 6'd40, 44'd0});

    for (int e = 0; e < engines; e++)
      for (int n = 0; n < 64; n++)
        table_write(WEST, 8'hff, 10 + e, n, (e == 0 && n == 1) ? state_word(0, 0, -32768, 0)
                                                               : state_word(0, 0, 100 + (n * 37) % 400, n % 4));
    for (int k = 0; k < 8; k++) begin
      table_write(WEST, 1 << k, 2, 1, fanout_directory(30 + k, 0, 8));
      for (int j = 0; j < 8; j++) table_write(WEST, 1 << k, 3, j, outside_packet((j + k) % 4));
    end
    wait_quiescent();

    for (int step = 0; step < 3; step++) begin
      for (int a = 0; a < 4; a++) begin
        int mask = (step == 1 && a == 2) ? $urandom_range(255) : 8'hff;
        send($urandom_range(3), spike_to(a < 2 ? T_UNICAST : T_REGION, mask, 8'h41 + a, 20 + a, step_now()));
      end
      send($urandom_range(3), spike_to(T_UNICAST, 8'hff, 8'h41 + step, 20 + step, step_now()));
      tick(SOUTH);
    end
    drain();
    wait_quiescent();

    for (int n = 0; n < 24; n++)
      for (int e = 0; e < engines; e++)
        for (int half = 0; half < 2; half++)
          for (int k = 0; k < 8; k++) table_read((n + k) % 4, k, 10 + e, half, n, (n + e + k) % 4);
    wait_reads();
    note("state words of every core after every entry type");
    check_counters("counters after every entry type");
  endtask

  // Every counter of every node raised, then cleared by a write of its own
  task automatic every_counter();
    int hops [$];
    int addresses [$];
    int values [$];
    int phase = step_now();
    bit [63:0] reserved = spike_to(T_UNICAST, 8'hff, 8'h17, 255, phase);
    reserved[63:61] = 3'(T_RESERVED);
    send(WEST, spike_to(T_UNICAST, 8'hff, 8'h41, 20, phase + 2));
    send(WEST, spike_to(T_UNICAST, 8'hff, 8'h42, 21, phase + 3));
    send(EAST, make_tick(phase + 2, model.x, model.y, model.x, model.y, 8'hff));
    send(NORTH, make_write(0, model.x, model.y, 8'hff, 1, 1, 90, $urandom));
    send(SOUTH, reserved);
    send(SOUTH, spike_to(T_UNICAST, 8'hff, 8'h17, 255, phase));
    drain();
    wait_quiescent();
    check_counters("every error counter raised");

    for (int hop = 0; hop <= 8; hop++) begin
      int first = (hop == 0) ? S_PKT_BASE : R_SWEEPS;
      int last = (hop == 0) ? S_PKT_BASE + 7 : R_TAG_MISS;
      for (int a = first; a <= last; a++) begin
        hops.push_back(hop);
        addresses.push_back(a);
        values.push_back($urandom_range(65535, 1));
      end
    end
    ring_write_list(hops, addresses, values);
    check_counters("every counter cleared by a write");
  endtask

  task automatic test_every_core();
    bring_up();
    set_stalls(0, 0, 0);
    silent_axon(WEST);
    init_states(WEST, 16'h7fff);
    for (int n = 0; n < 256 && n < 64 * engines; n++) table_write(WEST, 8'hff, 2, n, fanout_directory(0, 0, 0));
    load_weights(WEST, 32, 0);
    wait_quiescent();

    held_mirror_words();
    marker_with_spike_queued();
    dropped_tree_packets();

    set_stalls(10, 10, 10);
    configure_cores();
    every_entry_type();
    every_counter();
  endtask

  // ------------------------------------------------------------------
  // Host contract broken at one core, and an early tick during a walk
  task automatic expect_register(int hop, int address, bit [15:0] mask, bit [15:0] wanted, string what);
    bit [15:0] data;
    ring_read(hop, address, data);
    if ((data & mask) != (wanted & mask))
      fail($sformatf("hop %0d register %02h reads %04h, expected %04h under mask %04h (%s)", hop, address, data,
                     wanted, mask, what));
    note(what);
  endtask

  // Packets that reach the cores, given to the model in the order the cores take them
  task automatic model_takes(bit [63:0] packets[$]);
    foreach (packets[i]) begin
      model.deliver(packets[i]);
      route_core_packets();
    end
  endtask

  // A spike for l0, a long spike for r0, six fan-in writes and r0's last spike of the step. The first
  // write leaves the queue and waits beside it for the fan-in, the other five fill the input register
  // and the queue, so the last spike waits in the distributor register beside r0.
  function automatic void core_tick_traffic(int phase, ref bit [63:0] packets[$]);
    packets.delete();
    packets.push_back(spike_to(T_UNICAST, 8'h01, 8'h32, 11, phase));
    packets.push_back(spike_to(T_UNICAST, 8'h10, 8'h31, 10, phase));
    for (int w = 0; w < 6; w++) packets.push_back(make_write(0, model.x, model.y, 8'h10, 0, 0, 200 + w, $urandom));
    packets.push_back(spike_to(T_UNICAST, 8'h10, 8'h32, 11, phase));
  endfunction

  // l0 alone is ticked once it has its spikes, while r0's last spike of the step waits in the
  // distributor. l0's marker ends r0's step, so that spike arrives in the next step and is dropped.
  task automatic test_m1_core_tick();
    bit [63:0] packets [$];
    bit [63:0] l0_tick;
    bit [15:0] r0_in;
    int phase;
    int r0 = 4;
    bring_up();
    set_stalls(0, 0, 0);
    offline_group(1);
    init_states(WEST, 16'h7fff, 1);
    load_weights(WEST, 8, 0);

    // Axon 10 keeps a fan-in busy for 3,840 cycles on neurons 0 to 31, axon 11 reaches neurons 40 to 43
    table_write(WEST, 8'hff, 0, 10, fanin_directory(8'h31, 2, 16, 120, 0));
    for (int j = 0; j < 120; j++) table_write(WEST, 8'hff, 1, 16 + j, full_entry(0, 6'h3f, 0, 32, 0));
    table_write(WEST, 8'hff, 0, 11, fanin_directory(8'h32, 2, 140, 1, 1));
    table_write(WEST, 8'hff, 1, 140, full_entry(0, 6'h3f, 40, 4, 2));
    wait_quiescent();

    // The same traffic with the tick on quiescence loses nothing
    core_tick_traffic(step_now(), packets);
    foreach (packets[i]) send(SOUTH, packets[i]);
    tick(SOUTH);
    wait_quiescent();
    expect_register(core_hop(r0), ncc_core_model_pkg::REG_ERR_LATE, 16'hffff, 0, "no late spike under the contract");

    // Same traffic, the model held back until the order is known
    phase = step_now();
    r0_in = register_model(core_hop(r0), R_PKT_IN);
    core_tick_traffic(phase, packets);
    probing = 1;
    foreach (packets[i]) send(SOUTH, packets[i]);
    wait_sent();
    wait_cycles(50);
    expect_register(core_hop(r0), R_PKT_IN, 16'hffff, r0_in + 7, "r0 last spike held in the distributor");

    // Tick for l0 alone
    l0_tick = make_tick(phase, model.x, model.y, model.x, model.y, 8'h01);
    send(SOUTH, l0_tick);
    wait_sent();
    wait_cycles(100);
    expect_register(core_hop(r0), R_PKT_IN, 16'hffff, r0_in + 7, "r0 last spike held after the l0 tick");
    expect_register(0, S_STATUS, 16'h0001, 16'h0000, "spine busy with the held spike");
    expect_register(core_hop(r0), R_STATUS, 16'h000d, 16'(phase << 2), "r0 busy in the step while held");

    // r0 takes the marker before its last spike, so the spike comes after the sweep
    begin
      bit [63:0] order [$] = packets[0:7];
      order.push_back(l0_tick);
      order.push_back(packets[8]);
      model_takes(order);
    end
    probing = 0;
    wait_quiescent();
    expect_register(core_hop(r0), ncc_core_model_pkg::REG_ERR_LATE, 16'hffff, 1, "r0 last spike dropped as late");
    expect_register(core_hop(r0), R_STATUS, 16'h000c, 16'(((phase + 1) & 3) << 2), "r0 swept on the l0 marker");

    // Tick for the other seven; r0 has ended the step, so its copy is counted
    send(SOUTH, make_tick(phase, model.x, model.y, model.x, model.y, 8'hfe));
    wait_sent();
    wait_quiescent();
    expect_register(core_hop(r0), ncc_core_model_pkg::REG_ERR_TICK, 16'hffff, 1, "r0 tick after its step ended");
    for (int k = 0; k < 8; k++) begin
      expect_register(core_hop(k), R_SWEEPS, 16'hffff, 2, "one sweep a step on every core");
      expect_register(core_hop(k), R_STATUS, 16'h000f, 16'((((phase + 1) & 3) << 2) | 3),
                      "every core idle in the next step");
      if (k != r0)
        expect_register(core_hop(k), ncc_core_model_pkg::REG_ERR_LATE, 16'hffff, 0, "no late spike elsewhere");
    end

    // r0 performed the writes after its sweep, and its neurons 40 to 43 have no current from the lost spike
    for (int w = 0; w < 6; w++) table_read(SOUTH, r0, 0, 0, 200 + w, EAST);
    wait_reads();
    check_states(WEST, EAST, 4);
    for (int e = 0; e < engines; e++)
      for (int half = 0; half < 2; half++) table_read(SOUTH, r0, 10 + e, half, 41, WEST);
    wait_reads();
    check_counters("counters after a tick for one core");
  endtask

  // An early tick while l0's walk sends 64 spikes to l0 itself. l0 ends the step and takes no packets
  // until its sweep, the sweep waits for the walk, and the walk's packets wait in the distributor,
  // which then holds every core. Only a clk reset brings the cluster back.
  task automatic test_m2_early_tick();
    int walk_packets = 64;
    int l0 = 0;
    int phase;
    bit [15:0] l0_out;
    bit [15:0] earlier [$];
    bit [15:0] later [$];
    bit [15:0] data;
    int hops [4] = '{1, 1, 1, 5};
    int addresses [4] = '{R_SWEEPS, R_PKT_IN, R_PKT_OUT, R_PKT_IN};
    bring_up();
    set_stalls(0, 0, 0);
    offline_group(1);
    init_states(WEST, 16'h7fff, 1);
    load_weights(WEST, 16, 0);
    silent_axon(WEST);

    // l0 neuron 0 fires every step, its walk feeds axon 20 of l0, which expands 63 rounds on every engine
    table_write(WEST, 8'h01, 10, 0, state_word(0, 0, -32768, 0));
    table_write(WEST, 8'h01, 2, 0, fanout_directory(20, 0, walk_packets));
    for (int j = 0; j < walk_packets; j++)
      table_write(WEST, 8'h01, 3, j, make_spike(T_UNICAST, 0, model.x, model.y, 8'h01, 0, 0, 8'h42, 0, j));
    table_write(WEST, 8'h01, 0, 20, fanin_directory(8'h42, 2, 32, 1, 1));
    table_write(WEST, 8'h01, 1, 32, full_entry(0, 6'h3f, 1, 63, 0));
    wait_quiescent();

    // Under the contract the walk ends and every packet is integrated
    tick(SOUTH);
    wait_quiescent();
    check_counters("walk into its own core under the contract");

    // Tick on quiescence starts the next walk, then the next tick comes early
    l0_out = register_model(core_hop(l0), R_PKT_OUT);
    tick(SOUTH);
    phase = step_now();
    wait_cycles(200);
    expect_register(core_hop(l0), R_STATUS, 16'h000e, 16'(phase << 2), "l0 walk running before the early tick");
    probing = 1;
    send(SOUTH, make_tick(phase, model.x, model.y, model.x, model.y, 8'hff));
    wait_sent();
    wait_cycles(4000);

    // A walk that runs on ends within 3,400 cycles; this one stopped, so l0 waits with the step ended
    expect_register(core_hop(l0), R_STATUS, 16'h001f, 16'(phase << 2), "l0 stopped with its walk not done");
    expect_register(0, S_STATUS, 16'h0001, 16'h0000, "spine busy with walk packets for l0");
    for (int k = 1; k < 8; k++)
      expect_register(core_hop(k), R_STATUS, 16'h000c, 16'(((phase + 1) & 3) << 2),
                      "other cores swept the early step");

    // Nothing moves at l0 (hop 1), and a spike for r3 (hop 5) is never taken
    foreach (hops[i]) begin
      ring_read(hops[i], addresses[i], data);
      earlier.push_back(data);
    end
    send(EAST, spike_to(T_UNICAST, 8'h80, 8'h17, 255, phase + 1));
    wait_sent();
    wait_cycles(4000);
    foreach (hops[i]) begin
      ring_read(hops[i], addresses[i], data);
      later.push_back(data);
    end
    if (earlier != later)
      fail($sformatf("cluster moved after the early tick: l0 sweeps, in, out and r3 in %p then %p", earlier, later));
    if (earlier[2] - l0_out >= walk_packets)
      fail($sformatf("l0 sent all %0d walk packets and still stopped", walk_packets));
    note("cluster stopped by an early tick during a walk");

    // A clk reset clears the queues and the walk, and the next steps run under the contract
    clk_reset();
    probing = 0;
    ring_write(0, S_COORD, 16'h06c9);
    wait_quiescent();
    check_counters("counters cleared by the clk reset");
    tick(SOUTH);
    wait_quiescent();
    check_states(WEST, EAST, 4);
    check_counters("walk into its own core after the clk reset");
  endtask

  // Several runs in one simulation, for example +test=tick,m1_core_tick
  task automatic run_tests(string names);
    int start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        run_test(names.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "unicast":    test_unicast();
      "multicast":  test_multicast();
      "saturate":   test_saturate();
      "read_walk":  test_read_walk();
      "mirror":     test_mirror();
      "ring_reset": test_ring_reset();
      "tick":       test_tick();
      "reset":      test_reset();
      "stalls":     test_stalls();
      "every_core": test_every_core();
      "m1_core_tick": test_m1_core_tick();
      "m2_early_tick": test_m2_early_tick();
      default: fail($sformatf("no test %s", name));
    endcase
  endtask

  function new(virtual cluster_bench_if vif, real clk_period);
    this.vif = vif;
    this.clk_period = clk_period;
  endfunction

  task automatic main();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));
    $display("test %s seed %0d clk %.4f ns", test_name, seed, clk_period);
    run_tests(test_name);
    drain();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
    foreach (check_count[c]) $display("check %-48s %0d", c, check_count[c]);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
  endtask
endclass

module ncc_cluster_tb;
  cluster_bench_if bus ();
  cluster_bench bench;
  real clk_period = 1.176;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) bus.clk = ~bus.clk;
  end

  initial forever #2.5 bus.ring_clk = ~bus.ring_clk;

  ncc_cluster dut (
    .clk              (bus.clk),
    .rst_n            (bus.rst_n),
    .ring_clk         (bus.ring_clk),
    .ring_rst_n       (bus.ring_rst_n),
    .mesh_n_in_valid  (bus.in_valid[NORTH]),
    .mesh_n_in_data   (bus.in_data[NORTH]),
    .mesh_n_in_ready  (bus.in_ready[NORTH]),
    .mesh_n_out_valid (bus.out_valid[NORTH]),
    .mesh_n_out_data  (bus.out_data[NORTH]),
    .mesh_n_out_ready (bus.out_ready[NORTH]),
    .mesh_s_in_valid  (bus.in_valid[SOUTH]),
    .mesh_s_in_data   (bus.in_data[SOUTH]),
    .mesh_s_in_ready  (bus.in_ready[SOUTH]),
    .mesh_s_out_valid (bus.out_valid[SOUTH]),
    .mesh_s_out_data  (bus.out_data[SOUTH]),
    .mesh_s_out_ready (bus.out_ready[SOUTH]),
    .mesh_e_in_valid  (bus.in_valid[EAST]),
    .mesh_e_in_data   (bus.in_data[EAST]),
    .mesh_e_in_ready  (bus.in_ready[EAST]),
    .mesh_e_out_valid (bus.out_valid[EAST]),
    .mesh_e_out_data  (bus.out_data[EAST]),
    .mesh_e_out_ready (bus.out_ready[EAST]),
    .mesh_w_in_valid  (bus.in_valid[WEST]),
    .mesh_w_in_data   (bus.in_data[WEST]),
    .mesh_w_in_ready  (bus.in_ready[WEST]),
    .mesh_w_out_valid (bus.out_valid[WEST]),
    .mesh_w_out_data  (bus.out_data[WEST]),
    .mesh_w_out_ready (bus.out_ready[WEST]),
    .ring_in_valid    (bus.ring_in_valid),
    .ring_in_data     (bus.ring_in_data),
    .ring_in_ready    (bus.ring_in_ready),
    .ring_out_valid   (bus.ring_out_valid),
    .ring_out_data    (bus.ring_out_data),
    .ring_out_ready   (bus.ring_out_ready),
    .scan_en          (1'b0),
    .scan_in          (70'd0),
    .scan_out         ()
  );

  always @(negedge bus.clk) if (bench != null) bench.drive_mesh();
  always @(negedge bus.ring_clk) if (bench != null) bench.drive_ring();
  always @(posedge bus.ring_clk) if (bench != null) bench.sample_ring();

  // Watchdog
  always @(posedge bus.clk)
    if (bench != null) begin
      bench.sample_mesh();
      if (bench.cycle > bench.watchdog_cycles) begin
        $display("ERROR watchdog after %0d cycles", bench.cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    bench = new(bus, clk_period);
    bench.main();
    $finish;
  end
endmodule
