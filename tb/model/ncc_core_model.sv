// Packet-level reference model of one neuron core
`timescale 1ns/1ps
package ncc_core_model_pkg;

  typedef bit [63:0] packet_t;
  typedef bit [31:0] mirror_word_t;

  // packet types
  localparam bit [2:0] TYPE_UNICAST   = 3'd0;
  localparam bit [2:0] TYPE_REGION    = 3'd1;
  localparam bit [2:0] TYPE_BROADCAST = 3'd2;
  localparam bit [2:0] TYPE_TICK      = 3'd3;
  localparam bit [2:0] TYPE_WRITE     = 3'd4;
  localparam bit [2:0] TYPE_READ      = 3'd5;
  localparam bit [2:0] TYPE_RESPONSE  = 3'd6;
  localparam bit [2:0] TYPE_RESERVED  = 3'd7;

  // table selects
  localparam bit [3:0] TABLE_FANIN_DIRECTORY  = 4'd0;
  localparam bit [3:0] TABLE_FANIN_ENTRIES    = 4'd1;
  localparam bit [3:0] TABLE_FANOUT_DIRECTORY = 4'd2;
  localparam bit [3:0] TABLE_FANOUT_ENTRIES   = 4'd3;
  localparam bit [3:0] TABLE_WEIGHTS          = 4'd4;
  localparam bit [3:0] TABLE_STATES           = 4'd10;

  // core registers
  localparam bit [7:0] REG_STATUS    = 8'h00;
  localparam bit [7:0] REG_SWEEPS    = 8'h01;
  localparam bit [7:0] REG_PKT_IN    = 8'h02;
  localparam bit [7:0] REG_PKT_OUT   = 8'h03;
  localparam bit [7:0] REG_ERR_LATE  = 8'h04;
  localparam bit [7:0] REG_ERR_TICK  = 8'h05;
  localparam bit [7:0] REG_ERR_HALF  = 8'h06;
  localparam bit [7:0] REG_ERR_READ  = 8'h07;
  localparam bit [7:0] REG_ERR_OTHER = 8'h08;
  localparam bit [7:0] REG_TAG_MISS  = 8'h09;
  localparam bit [7:0] REG_KSQ       = 8'h10;
  localparam bit [7:0] REG_IN_SHIFT  = 8'h11;
  localparam bit [7:0] REG_GROUP     = 8'h20;

  localparam int NUM_COUNTERS = 9;

  // packet builders
  function automatic packet_t make_spike(bit [2:0] kind, bit [1:0] phase, bit [7:0] tag,
                                         bit [7:0] axon, bit [22:0] payload);
    return {kind, phase, 3'd1, 3'd2, 8'h01, 3'd3, 3'd4, tag, axon, payload};
  endfunction

  function automatic packet_t make_tick(bit [1:0] phase);
    return {TYPE_TICK, phase, 3'd0, 3'd0, 8'hff, 3'd7, 3'd7, 39'd0};
  endfunction

  function automatic packet_t make_write(bit [3:0] select, bit half, bit [7:0] address,
                                         bit [31:0] data);
    return {TYPE_WRITE, 2'd0, 3'd1, 3'd1, 8'h01, select, half, address, data};
  endfunction

  function automatic packet_t make_read(bit [3:0] select, bit half, bit [7:0] address,
                                        bit [2:0] return_x, bit [2:0] return_y,
                                        bit [7:0] return_mask);
    return {TYPE_READ, 2'd0, 3'd1, 3'd1, 8'h01, select, half, address,
            return_x, return_y, return_mask, 18'd0};
  endfunction

  function automatic mirror_word_t make_current(int engine, int neuron, longint current);
    bit [21:0] value = current[21:0];
    return {1'b0, engine[2:0], neuron[5:0], value};
  endfunction

  function automatic mirror_word_t make_marker(bit [1:0] step);
    return {1'b1, 29'd0, step};
  endfunction

  function automatic longint sign_extend(bit [63:0] value, int bits);
    longint result = longint'(value << (64 - bits));
    return result >>> (64 - bits);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top = (longint'(1) <<< (bits - 1)) - 1;
    longint bottom = -(longint'(1) <<< (bits - 1));
    if (value > top) return top;
    if (value < bottom) return bottom;
    return value;
  endfunction

  function automatic bit [63:0] state_word(longint potential, longint current, longint threshold,
                                           int group, bit fired, bit [4:0] spare);
    bit [15:0] v = potential[15:0];
    bit [23:0] i = current[23:0];
    bit [15:0] t = threshold[15:0];
    bit [1:0] g = group[1:0];
    return {v, i, t, g, fired, spare};
  endfunction

  class ncc_core_model;
    string name;
    int num_engines;

    // tables
    bit [31:0] fanin_directory [256];
    bit [63:0] fanin_entries [256];
    bit [31:0] fanout_directory [256];
    bit [63:0] fanout_entries [128];
    bit [63:0] weights [6][256];
    bit [63:0] states [6][64];

    // state words whose value is lost to a reset in mid-traffic
    bit state_known [6][64];
    bit state_touched [6][64];

    // registers
    bit [6:0] ksq;
    bit [3:0] in_shift;
    bit [15:0] group_mode [4];
    bit [15:0] group_vreset [4];
    bit [15:0] group_th_base [4];
    bit [15:0] group_th_inc [4];
    bit [15:0] counters [NUM_COUNTERS];

    // step and queues
    bit [1:0] step;
    bit step_ended;
    bit partner_marker_taken;
    bit [1:0] partner_marker_step;
    packet_t input_queue [$];
    mirror_word_t receive_queue [$];

    // table port
    bit pending_valid;
    bit [3:0] pending_select;
    bit [7:0] pending_address;
    bit [31:0] pending_data;
    bit response_busy;

    // expected outputs
    packet_t out_spikes [$];
    packet_t out_spike_alternates [$];
    int out_spike_sources [$];
    packet_t out_responses [$];
    bit [31:0] out_response_masks [$];
    mirror_word_t out_mirror [$];

    // statistics
    longint local_accumulates;
    longint received_accumulates;
    longint partner_items;
    longint step_accumulates;
    longint accumulates_by_step [$];
    longint fired_total;
    bit fired_last [6][64];
    string errors [$];

    function new(string name, int num_engines);
      this.name = name;
      this.num_engines = num_engines;
      foreach (states[e, n]) begin
        state_known[e][n] = 1;
      end
      reset_clk();
    endfunction

    // clk-domain reset: SRAM contents stay
    function void reset_clk();
      ksq = 7'd1;
      in_shift = 4'd0;
      foreach (group_mode[g]) begin
        group_mode[g] = 0;
        group_vreset[g] = 0;
        group_th_base[g] = 0;
        group_th_inc[g] = 0;
      end
      foreach (counters[i]) counters[i] = 0;
      step = 0;
      step_ended = 0;
      partner_marker_taken = 0;
      partner_marker_step = 0;
      input_queue.delete();
      receive_queue.delete();
      pending_valid = 0;
      response_busy = 0;
      out_spikes.delete();
      out_spike_alternates.delete();
      out_spike_sources.delete();
      out_responses.delete();
      out_response_masks.delete();
      out_mirror.delete();
      step_accumulates = 0;
      accumulates_by_step.delete();
      foreach (state_touched[e, n]) begin
        if (state_touched[e][n]) state_known[e][n] = 0;
      end
    endfunction

    // start of a quiet interval: nothing in flight touches a state word
    function void mark_quiet();
      foreach (state_touched[e, n]) state_touched[e][n] = 0;
    endfunction

    function void count(bit [7:0] address);
      counters[address - 1] += 1;
    endfunction

    function bit table_exists(bit [3:0] select);
      if (select <= TABLE_FANOUT_ENTRIES) return 1;
      if (select >= TABLE_WEIGHTS && select < TABLE_WEIGHTS + num_engines) return 1;
      if (select >= TABLE_STATES && select < TABLE_STATES + num_engines) return 1;
      return 0;
    endfunction

    // ports of the model
    function void accept_packet(packet_t packet);
      count(REG_PKT_IN);
      input_queue.push_back(packet);
      advance();
    endfunction

    function void take_partner_word(mirror_word_t word);
      receive_queue.push_back(word);
      advance();
    endfunction

    function void response_sent();
      response_busy = 0;
    endfunction

    // mirror words leave here, so a cluster model can route them to the partner
    virtual function void send_mirror(mirror_word_t word);
      out_mirror.push_back(word);
    endfunction

    // a current word may leave in any order within its step, a marker closes the step
    function bit match_mirror(mirror_word_t word);
      if (word[31]) begin
        if (out_mirror.size() > 0 && out_mirror[0] == word) begin
          void'(out_mirror.pop_front());
          return 1;
        end
        return 0;
      end
      foreach (out_mirror[i]) begin
        if (out_mirror[i][31]) return 0;
        if (out_mirror[i] == word) begin
          out_mirror.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function bit match_spike(packet_t packet);
      if (out_spikes.size() == 0) return 0;
      if (packet != out_spikes[0] && packet != out_spike_alternates[0]) return 0;
      void'(out_spikes.pop_front());
      void'(out_spike_alternates.pop_front());
      void'(out_spike_sources.pop_front());
      return 1;
    endfunction

    function bit match_response(packet_t packet);
      bit [63:0] mask;
      if (out_responses.size() == 0) return 0;
      mask = {32'hffffffff, out_response_masks[0]};
      if ((packet & mask) != (out_responses[0] & mask)) return 0;
      void'(out_responses.pop_front());
      void'(out_response_masks.pop_front());
      return 1;
    endfunction

    // step, walk and link state as STATUS shows it once everything has settled
    function bit [15:0] quiet_status();
      return {12'd0, 1'b0, step, 1'b1, 1'b1};
    endfunction

    function bit [15:0] read_register(bit [7:0] address);
      int g = (address - REG_GROUP) >> 2;
      if (address == REG_STATUS) return quiet_status();
      if (address >= REG_SWEEPS && address <= REG_TAG_MISS) return counters[address - 1];
      if (address == REG_KSQ) return {9'd0, ksq};
      if (address == REG_IN_SHIFT) return {12'd0, in_shift};
      if (address >= REG_GROUP && address < REG_GROUP + 16) begin
        case (address[1:0])
          2'd0: return group_mode[g] & 16'h0ff3;
          2'd1: return group_vreset[g];
          2'd2: return group_th_base[g];
          default: return group_th_inc[g];
        endcase
      end
      return 16'd0;
    endfunction

    function void write_register(bit [7:0] address, bit [15:0] data);
      int g = (address - REG_GROUP) >> 2;
      if (address >= REG_SWEEPS && address <= REG_TAG_MISS) counters[address - 1] = 0;
      if (address == REG_KSQ) ksq = data[6:0];
      if (address == REG_IN_SHIFT) in_shift = data[3:0];
      if (address >= REG_GROUP && address < REG_GROUP + 16) begin
        case (address[1:0])
          2'd0: group_mode[g] = data & 16'h0ff3;
          2'd1: group_vreset[g] = data;
          2'd2: group_th_base[g] = data;
          default: group_th_inc[g] = data;
        endcase
      end
    endfunction

    // table words as the host would see them
    function bit [63:0] table_word(bit [3:0] select, bit [7:0] address);
      if (select == TABLE_FANIN_DIRECTORY) return {32'd0, fanin_directory[address]};
      if (select == TABLE_FANIN_ENTRIES) return fanin_entries[address];
      if (select == TABLE_FANOUT_DIRECTORY) return {32'd0, fanout_directory[address]};
      if (select == TABLE_FANOUT_ENTRIES) return fanout_entries[address[6:0]];
      if (select < TABLE_STATES) return weights[select - TABLE_WEIGHTS][address];
      return states[select - TABLE_STATES][address[5:0]];
    endfunction

    function bit word_known(bit [3:0] select, bit [7:0] address);
      if (select >= TABLE_STATES) return state_known[select - TABLE_STATES][address[5:0]];
      return 1;
    endfunction

    // processing
    function bit spike_of_step_queued();
      foreach (input_queue[i]) begin
        if (input_queue[i][63:61] <= TYPE_BROADCAST && input_queue[i][60:59] == step) return 1;
      end
      return 0;
    endfunction

    function void advance();
      bit progress = 1;
      while (progress) begin
        progress = 0;

        while (!partner_marker_taken && receive_queue.size() > 0) begin
          mirror_word_t word = receive_queue.pop_front();
          if (word[31]) begin
            partner_marker_taken = 1;
            partner_marker_step = word[1:0];
          end else begin
            accumulate_received(word);
          end
          progress = 1;
        end

        while (!step_ended && input_queue.size() > 0) begin
          if (partner_marker_taken && !spike_of_step_queued()) break;
          process_head();
          progress = 1;
        end

        if (!step_ended && partner_marker_taken && !spike_of_step_queued()) begin
          end_step();
          progress = 1;
        end

        if (step_ended && partner_marker_taken) begin
          sweep();
          progress = 1;
        end
      end
    endfunction

    function void process_head();
      packet_t packet = input_queue[0];
      bit [2:0] kind = packet[63:61];
      bit [1:0] distance = packet[60:59] - step;

      if (kind <= TYPE_BROADCAST) begin
        if (distance == 1) begin
          end_step();
          return;
        end
        void'(input_queue.pop_front());
        if (distance == 0) integrate(packet);
        else count(REG_ERR_LATE);
        return;
      end

      if (kind == TYPE_TICK) begin
        if (distance == 1) begin
          end_step();
          return;
        end
        void'(input_queue.pop_front());
        if (distance == 0) end_step();
        else count(REG_ERR_TICK);
        return;
      end

      void'(input_queue.pop_front());
      if (kind == TYPE_WRITE) table_write(packet);
      else if (kind == TYPE_READ) table_read(packet);
      else count(REG_ERR_OTHER);
    endfunction

    function void end_step();
      step_ended = 1;
      accumulates_by_step.push_back(step_accumulates);
      step_accumulates = 0;
      send_mirror(make_marker(step));
    endfunction

    // fan-in expansion
    function void integrate(packet_t packet);
      bit [7:0] tag = packet[38:31];
      bit [7:0] axon = packet[30:23];
      bit [31:0] directory = fanin_directory[axon];
      bit [1:0] entry_type = directory[23:22];
      bit [7:0] base = directory[21:14];
      int entry_count = directory[13:7];
      int channel = directory[6:0];

      if (directory[31:24] != tag) begin
        count(REG_TAG_MISS);
        return;
      end

      for (int j = 0; j < entry_count; j++) begin
        bit [7:0] address = base + j[7:0];
        expand_entry(entry_type, fanin_entries[address], channel);
      end
    endfunction

    function void expand_entry(bit [1:0] entry_type, bit [63:0] entry, int channel);
      if (entry_type <= 1) begin
        for (int i = 0; i < 4; i++) begin
          bit [15:0] item = entry[16 * i +: 16];
          int local_axon = (entry_type == 1) ? int'(item[4:0]) : 0;
          if (item[15] && item[13:11] < num_engines)
            issue_item(item[13:11], item[10:5], local_axon, channel, item[14]);
        end
      end else begin
        bit partner = entry[63];
        bit [5:0] mask = entry[61:56];
        int first = entry[55:50];
        int rounds = (entry_type == 2) ? int'(entry[49:44]) + 1 : 1;
        int first_local = (entry_type == 2) ? int'(entry[43:34]) : int'(entry[49:44]);
        for (int i = 0; i < rounds; i++) begin
          for (int e = 0; e < num_engines; e++) begin
            if (mask[e]) issue_item(e, (first + i) % 64, first_local + i, channel, partner);
          end
        end
      end
    endfunction

    function longint weight(int engine, int channel, int local_axon);
      int address = (channel * ksq + local_axon) % 1024;
      bit [63:0] word = weights[engine][address >> 2];
      return sign_extend(word[16 * (address % 4) +: 16], 16);
    endfunction

    function void issue_item(int engine, int neuron, int local_axon, int channel, bit partner);
      longint w = weight(engine, channel, local_axon);
      if (partner) begin
        partner_items++;
        send_mirror(make_current(engine, neuron, w));
      end else begin
        local_accumulates++;
        step_accumulates++;
        accumulate(engine, neuron, w);
      end
    endfunction

    function void accumulate(int engine, int neuron, longint amount);
      bit [63:0] word = states[engine][neuron];
      longint current = saturate(sign_extend(word[47:24], 24) + amount, 24);
      word[47:24] = current[23:0];
      states[engine][neuron] = word;
      state_touched[engine][neuron] = 1;
    endfunction

    function void accumulate_received(mirror_word_t word);
      if (word[30:28] >= num_engines) return;
      received_accumulates++;
      accumulate(word[30:28], word[27:22], sign_extend(word[21:0], 22));
    endfunction

    // table port
    function void table_write(packet_t packet);
      bit [3:0] select = packet[44:41];
      bit half = packet[40];
      bit [7:0] address = packet[39:32];
      bit [31:0] data = packet[31:0];

      if (!table_exists(select)) begin
        count(REG_ERR_OTHER);
        return;
      end

      if (select == TABLE_FANIN_DIRECTORY || select == TABLE_FANOUT_DIRECTORY) begin
        if (half) count(REG_ERR_HALF);
        else if (select == TABLE_FANIN_DIRECTORY) fanin_directory[address] = data;
        else fanout_directory[address] = data;
        return;
      end

      if (!half) begin
        if (pending_valid) count(REG_ERR_HALF);
        pending_valid = 1;
        pending_select = select;
        pending_address = address;
        pending_data = data;
        return;
      end

      if (!pending_valid || pending_select != select || pending_address != address) begin
        count(REG_ERR_HALF);
        return;
      end
      pending_valid = 0;
      write_word(select, address, {data, pending_data});
    endfunction

    function void write_word(bit [3:0] select, bit [7:0] address, bit [63:0] word);
      if (select == TABLE_FANIN_ENTRIES) begin
        fanin_entries[address] = word;
      end else if (select == TABLE_FANOUT_ENTRIES) begin
        fanout_entries[address[6:0]] = word;
        retarget_walk(address[6:0]);
      end else if (select < TABLE_STATES) begin
        weights[select - TABLE_WEIGHTS][address] = word;
      end else begin
        states[select - TABLE_STATES][address[5:0]] = word;
        state_known[select - TABLE_STATES][address[5:0]] = 1;
      end
    endfunction

    // a template rewritten during a walk may show in the packets still to go
    function void retarget_walk(int entry);
      foreach (out_spikes[i]) begin
        if (out_spike_sources[i] == entry)
          out_spike_alternates[i] = build_fanout(fanout_entries[entry], out_spikes[i][60:59],
                                                 out_spikes[i][30:23]);
      end
    endfunction

    function void table_read(packet_t packet);
      bit [3:0] select = packet[44:41];
      bit half = packet[40];
      bit [7:0] address = packet[39:32];
      bit [31:0] data = 0;
      bit [31:0] mask = 32'hffffffff;
      bit [63:0] word;

      if (response_busy) begin
        count(REG_ERR_READ);
        return;
      end

      if (!table_exists(select)) begin
        count(REG_ERR_OTHER);
      end else begin
        word = table_word(select, address);
        data = half ? word[63:32] : word[31:0];
        if (!word_known(select, address)) mask = 0;
      end

      response_busy = 1;
      count(REG_PKT_OUT);
      out_responses.push_back({TYPE_RESPONSE, 2'd0, packet[31:29], packet[28:26], packet[25:18],
                               select, half, address, data});
      out_response_masks.push_back(mask);
    endfunction

    // fire sweep
    function void sweep();
      bit [1:0] next = step + 1;
      if (partner_marker_step != step)
        errors.push_back($sformatf("%s: partner marker for step %0d taken in step %0d",
                                   name, partner_marker_step, step));

      for (int e = 0; e < num_engines; e++) begin
        for (int n = 0; n < 64; n++) begin
          bit fired = fire(e, n);
          fired_last[e][n] = fired;
          state_touched[e][n] = 1;
          if (fired) fired_total++;
        end
      end

      for (int neuron = 0; neuron < 256 && neuron < 64 * num_engines; neuron++) begin
        if (fired_last[neuron / 64][neuron % 64]) walk(neuron, next);
      end

      step = next;
      step_ended = 0;
      partner_marker_taken = 0;
      count(REG_SWEEPS);
    endfunction

    function bit fire(int e, int n);
      bit [63:0] word = states[e][n];
      longint potential = sign_extend(word[63:48], 16);
      longint current = sign_extend(word[47:24], 24);
      longint threshold = sign_extend(word[23:8], 16);
      int group = word[7:6];
      bit [15:0] mode = group_mode[group];
      int leak = mode[7:4];
      int threshold_leak = mode[11:8];
      longint input16 = saturate(current >>> in_shift, 16);
      longint leaked = (leak == 0) ? 0 : (potential >>> leak);
      longint v1 = saturate(potential - leaked + input16, 16);
      longint vreset = sign_extend(group_vreset[group], 16);
      longint base = sign_extend(group_th_base[group], 16);
      longint increase = sign_extend(group_th_inc[group], 16);
      longint excess;
      bit fired = 0;

      case (mode[1:0])
        2'd0: begin
          fired = v1 >= threshold;
          potential = fired ? vreset : v1;
          current = 0;
        end
        2'd1: begin
          fired = v1 >= threshold;
          potential = fired ? vreset : v1;
          excess = threshold - base;
          excess = (threshold_leak == 0) ? 0 : (excess >>> threshold_leak);
          threshold = saturate(threshold - excess + (fired ? increase : 0), 16);
          current = 0;
        end
        2'd2: begin
          potential = v1;
          current = 0;
        end
        default: ;
      endcase

      states[e][n] = state_word(potential, current, threshold, group, fired, word[4:0]);
      return fired;
    endfunction

    function packet_t build_fanout(bit [63:0] template, bit [1:0] phase, bit [7:0] axon);
      packet_t packet = template;
      packet[60:59] = phase;
      packet[30:23] = axon;
      return packet;
    endfunction

    // fan-out walk of one fired neuron
    function void walk(int neuron, bit [1:0] phase);
      bit [31:0] directory = fanout_directory[neuron];
      bit [7:0] axon = directory[31:24];
      int base = directory[23:17];
      int entry_count = directory[16:9];
      for (int j = 0; j < entry_count; j++) begin
        int entry = (base + j) % 128;
        packet_t packet = build_fanout(fanout_entries[entry], phase, axon);
        out_spikes.push_back(packet);
        out_spike_alternates.push_back(packet);
        out_spike_sources.push_back(entry);
        count(REG_PKT_OUT);
      end
    endfunction

    function bit outputs_drained();
      return out_spikes.size() == 0 && out_responses.size() == 0 && out_mirror.size() == 0;
    endfunction

  endclass

endpackage
