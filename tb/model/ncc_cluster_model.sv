// Reference model of the neuron core cluster at packet level
`timescale 1ns/1ps
package ncc_cluster_model_pkg;

  // Router ports
  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int EAST  = 2;
  localparam int WEST  = 3;
  localparam int LOCAL = 4;

  // Packet types
  localparam int T_UNICAST   = 0;
  localparam int T_REGION    = 1;
  localparam int T_BROADCAST = 2;
  localparam int T_TICK      = 3;
  localparam int T_WRITE     = 4;
  localparam int T_READ      = 5;
  localparam int T_RESPONSE  = 6;
  localparam int T_RESERVED  = 7;

  // Core register addresses
  localparam int R_STATUS    = 'h00;
  localparam int R_SWEEPS    = 'h01;
  localparam int R_PKT_IN    = 'h02;
  localparam int R_PKT_OUT   = 'h03;
  localparam int R_TAG_MISS  = 'h09;
  localparam int R_KSQ       = 'h10;
  localparam int R_IN_SHIFT  = 'h11;
  localparam int R_GROUP     = 'h20;

  // Spine register addresses
  localparam int S_STATUS    = 'h00;
  localparam int S_COORD     = 'h01;
  localparam int S_PKT_BASE  = 'h02;
  localparam int COORD_RESET = 'h06c0;

  // Ring commands
  localparam int C_WRITE    = 0;
  localparam int C_READ     = 1;
  localparam int C_ACK      = 2;
  localparam int C_RESPONSE = 3;

  function automatic string port_name(int port);
    case (port)
      NORTH:   return "N";
      SOUTH:   return "S";
      EAST:    return "E";
      WEST:    return "W";
      default: return "L";
    endcase
  endfunction

  // Header fields
  function automatic int pkt_type(bit [63:0] p);  return int'(p[63:61]); endfunction
  function automatic int pkt_phase(bit [63:0] p); return int'(p[60:59]); endfunction
  function automatic int pkt_x_lo(bit [63:0] p);  return int'(p[58:56]); endfunction
  function automatic int pkt_y_lo(bit [63:0] p);  return int'(p[55:53]); endfunction
  function automatic int pkt_mask(bit [63:0] p);  return int'(p[52:45]); endfunction
  function automatic int pkt_x_hi(bit [63:0] p);  return int'(p[44:42]); endfunction
  function automatic int pkt_y_hi(bit [63:0] p);  return int'(p[41:39]); endfunction

  function automatic bit [63:0] make_spike(int kind, int phase, int x_lo, int y_lo, int mask,
                                           int x_hi, int y_hi, int tag, int axon, int payload);
    bit [63:0] p;
    p[63:61] = kind[2:0];
    p[60:59] = phase[1:0];
    p[58:56] = x_lo[2:0];
    p[55:53] = y_lo[2:0];
    p[52:45] = mask[7:0];
    p[44:42] = x_hi[2:0];
    p[41:39] = y_hi[2:0];
    p[38:31] = tag[7:0];
    p[30:23] = axon[7:0];
    p[22:0]  = payload[22:0];
    return p;
  endfunction

  function automatic bit [63:0] make_tick(int phase, int x_lo, int y_lo, int x_hi, int y_hi, int mask);
    return make_spike(T_TICK, phase, x_lo, y_lo, mask, x_hi, y_hi, 0, 0, 0);
  endfunction

  function automatic bit [63:0] make_write(int phase, int x, int y, int mask, int select, int half,
                                           int address, bit [31:0] data);
    bit [63:0] p;
    p[63:61] = 3'(T_WRITE);
    p[60:59] = phase[1:0];
    p[58:56] = x[2:0];
    p[55:53] = y[2:0];
    p[52:45] = mask[7:0];
    p[44:41] = select[3:0];
    p[40]    = half[0];
    p[39:32] = address[7:0];
    p[31:0]  = data;
    return p;
  endfunction

  function automatic bit [63:0] make_read(int phase, int x, int y, int mask, int select, int half,
                                          int address, int return_x, int return_y, int return_mask);
    bit [63:0] p;
    p = make_write(phase, x, y, mask, select, half, address, 32'd0);
    p[63:61] = 3'(T_READ);
    p[31:29] = return_x[2:0];
    p[28:26] = return_y[2:0];
    p[25:18] = return_mask[7:0];
    return p;
  endfunction

  // Router outputs, one bit per port
  function automatic bit [4:0] route(bit [63:0] p, int in_port, int x, int y, int mesh_x, int mesh_y);
    bit [4:0] out;
    int kind;
    int x_lo, x_hi, y_lo, y_hi;
    bit in_column;
    bit columns;
    out = '0;
    kind = pkt_type(p);
    x_lo = pkt_x_lo(p);
    y_lo = pkt_y_lo(p);
    x_hi = pkt_x_hi(p);
    y_hi = pkt_y_hi(p);

    // XY unicast
    if (kind != T_REGION && kind != T_BROADCAST && kind != T_TICK) begin
      if (x_lo > x)      out[EAST]  = 1;
      else if (x_lo < x) out[WEST]  = 1;
      else if (y_lo > y) out[NORTH] = 1;
      else if (y_lo < y) out[SOUTH] = 1;
      else               out[LOCAL] = 1;
      return out;
    end

    // Dimension-ordered tree
    if (kind == T_BROADCAST) begin
      x_lo = 0;
      y_lo = 0;
      x_hi = mesh_x;
      y_hi = mesh_y;
    end
    in_column = (x_lo <= x) && (x <= x_hi);
    columns = 0;
    case (in_port)
      LOCAL: begin
        if (x_hi > x) out[EAST] = 1;
        if (x_lo < x) out[WEST] = 1;
        columns = in_column;
      end
      WEST: begin
        if (x_hi > x) out[EAST] = 1;
        columns = in_column;
      end
      EAST: begin
        if (x_lo < x) out[WEST] = 1;
        columns = in_column;
      end
      SOUTH: begin
        if (y_hi > y) out[NORTH] = 1;
        if (y_lo <= y && y <= y_hi) out[LOCAL] = 1;
      end
      NORTH: begin
        if (y_lo < y) out[SOUTH] = 1;
        if (y_lo <= y && y <= y_hi) out[LOCAL] = 1;
      end
      default: ;
    endcase
    if (columns) begin
      if (y_hi > y) out[NORTH] = 1;
      if (y_lo < y) out[SOUTH] = 1;
      if (y_lo <= y && y <= y_hi) out[LOCAL] = 1;
    end
    return out;
  endfunction

  // Ring hop of each core, in core mask order
  function automatic int core_hop(int core);
    return (core < 4) ? core + 1 : 12 - core;
  endfunction

  function automatic int hop_core(int hop);
    return (hop <= 4) ? hop - 1 : 12 - hop;
  endfunction

  function automatic int partner_of(int core);
    return (core < 4) ? core + 4 : core - 4;
  endfunction

  function automatic bit [31:0] make_frame(int command, int hop, int address, int data);
    return {command[1:0], hop[5:0], address[7:0], data[15:0]};
  endfunction

  // Frame seen at ring_out for a request (the data of a read response is left as sent)
  function automatic bit [31:0] frame_result(bit [31:0] frame);
    int command = int'(frame[31:30]);
    int hop = int'(frame[29:24]);
    if (command >= C_ACK) return frame;
    if (hop <= 8) return {command == C_WRITE ? 2'(C_ACK) : 2'(C_RESPONSE), 6'd0, frame[23:0]};
    return {frame[31:30], 6'(hop - 9), frame[23:0]};
  endfunction

  // Register bits that a core keeps
  function automatic bit [15:0] register_mask(int address);
    if (address == R_KSQ) return 16'h007f;
    if (address == R_IN_SHIFT) return 16'h000f;
    if (address >= R_GROUP && address < R_GROUP + 16)
      return ((address - R_GROUP) % 4 == 0) ? 16'h0ff3 : 16'hffff;
    return 16'hffff;
  endfunction

  function automatic bit table_wide(int select);
    return !(select == 0 || select == 2);
  endfunction

  // Packet leaving a core, with the bits that can be checked
  typedef struct {
    bit [63:0] data;
    bit [63:0] mask;
    int        core;
    bit        response;
  } core_packet_t;

  // Core model whose mirror words wait in an outbox until the cluster hands them to the partner
  class cluster_core extends ncc_core_model_pkg::ncc_core_model;
    bit [31:0] outbox [$];

    function new(int index, int engines);
      super.new($sformatf("core %0d", index), engines);
    endfunction

    virtual function void send_mirror(bit [31:0] word);
      outbox.push_back(word);
    endfunction

    function int step_number();
      return int'(step);
    endfunction
  endclass

  // Whole cluster: spine registers and the eight cores
  class cluster_model;
    int x;
    int y;
    int mesh_x;
    int mesh_y;
    cluster_core core [8];
    string errors [$];

    function new(int engines);
      for (int k = 0; k < 8; k++) core[k] = new(k, engines);
      reset();
    endfunction

    function void reset();
      set_coord(COORD_RESET);
      for (int k = 0; k < 8; k++) begin
        core[k].reset_clk();
        core[k].outbox.delete();
      end
    endfunction

    // Nothing in flight touches a state word
    function void quiet();
      for (int k = 0; k < 8; k++) core[k].mark_quiet();
    endfunction

    function void set_coord(bit [15:0] value);
      x = int'(value[2:0]);
      y = int'(value[5:3]);
      mesh_x = int'(value[8:6]);
      mesh_y = int'(value[11:9]);
    endfunction

    function bit [15:0] coord();
      return 16'({mesh_y[2:0], mesh_x[2:0], y[2:0], x[2:0]});
    endfunction

    function bit [4:0] outputs(bit [63:0] p, int in_port);
      return route(p, in_port, x, y, mesh_x, mesh_y);
    endfunction

    // Mirror words cross the link until both partners of every row settle
    function void settle();
      bit moved = 1;
      while (moved) begin
        moved = 0;
        for (int k = 0; k < 8; k++)
          while (core[k].outbox.size() > 0) begin
            core[partner_of(k)].take_partner_word(core[k].outbox.pop_front());
            moved = 1;
          end
      end
    endfunction

    // Packet taken by the distributor; every named core queues it before any partner word moves
    function void deliver(bit [63:0] p);
      bit [7:0] mask = 8'(pkt_mask(p));
      for (int k = 0; k < 8; k++)
        if (mask[k]) core[k].accept_packet(p);
      settle();
    endfunction

    // Packets sent by the cores since the last call
    function void take_sent(ref core_packet_t packets[$]);
      for (int k = 0; k < 8; k++) begin
        core_packet_t out;
        out.core = k;
        while (core[k].out_responses.size() > 0) begin
          out.data = core[k].out_responses.pop_front();
          out.mask = {32'hffffffff, core[k].out_response_masks.pop_front()};
          out.response = 1;
          packets.push_back(out);
        end
        while (core[k].out_spikes.size() > 0) begin
          out.data = core[k].out_spikes.pop_front();
          void'(core[k].out_spike_alternates.pop_front());
          void'(core[k].out_spike_sources.pop_front());
          out.mask = '1;
          out.response = 0;
          packets.push_back(out);
        end
        while (core[k].errors.size() > 0) errors.push_back(core[k].errors.pop_front());
      end
    endfunction
  endclass

endpackage
