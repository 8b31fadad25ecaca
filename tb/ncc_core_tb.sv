// Self-checking testbench of ncc_core against the packet-level core model
`timescale 1ns/1ps

module ncc_core_tb;
  import ncc_core_model_pkg::*;

  // clocks
  real period_ns = 1.176;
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
  logic        ev_out_ready = 1'b0;
  wire         mir_tx_valid;
  wire  [31:0] mir_tx_data;
  logic  [4:0] mir_tx_credit = '0;
  logic        mir_rx_valid = 1'b0;
  logic [31:0] mir_rx_data = '0;
  wire   [4:0] mir_rx_credit;
  logic        ring_in_valid = 1'b0;
  logic  [7:0] ring_in_data = '0;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire   [7:0] ring_out_data;
  logic        ring_out_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic  [7:0] scan_in = '0;
  wire   [7:0] scan_out;

  ncc_core dut (.*);

  // verdict and bench random numbers, kept in a class so that each task is built once
  class bench_results;
    string test_name;
    int errors = 0;
    int checks[string];
    int unsigned prng = 32'h1234_5678;

    function int unsigned next_random();
      prng ^= prng << 13;
      prng ^= prng >> 17;
      prng ^= prng << 5;
      return prng;
    endfunction

    function int rand_int(int low, int high);
      int unsigned span = high - low + 1;
      return low + int'(next_random() % span);
    endfunction

    function void pass_check(string name);
      if (checks.exists(name)) checks[name]++;
      else checks[name] = 1;
    endfunction

    function void finish_bench();
      $display("run %s: checks made", test_name);
      foreach (checks[name]) $display("  %-44s %0d", name, checks[name]);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    function void fail(string message, longint cycle);
      errors++;
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      if (errors >= 20) finish_bench();
    endfunction

    function void expect_equal(string what, longint seen, longint expected, longint cycle);
      if (seen != expected) fail($sformatf("%s: expected %0h, seen %0h", what, expected, seen), cycle);
      else pass_check(what);
    endfunction
  endclass

  // run state
  string test_name = "workload";
  int seed = 1;
  int watchdog_us = 400;
  longint cycle = 0;
  bench_results results = new;
  ncc_core_model model;
  int engines = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int unsigned next_random();
    return results.next_random();
  endfunction

  function automatic int rand_int(int low, int high);
    return results.rand_int(low, high);
  endfunction

  function automatic bit chance(int percent);
    return results.rand_int(0, 99) < percent;
  endfunction

  function automatic bit [63:0] rand64();
    return {results.next_random(), results.next_random()};
  endfunction

  function automatic void pass_check(string name);
    results.pass_check(name);
  endfunction

  function automatic void finish_bench();
    results.finish_bench();
  endfunction

  function automatic void fail(string message);
    results.fail(message, cycle);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    results.expect_equal(what, seen, expected, cycle);
  endfunction

  // the host's step: the next step once the partner's marker is queued
  int host_step = 0;

  // reset windows: transfers between a reset pin edge and the internal reset are not judged
  bit reset_window = 1'b1;
  bit ring_window = 1'b0;
  bit ev_block = 1'b0;
  bit mirror_block = 1'b0;
  bit ring_block = 1'b0;

  // +trace_mirror and +trace_ring print the link and ring traffic
  bit trace_mirror = 1'b0;
  bit trace_ring = 1'b0;

  //--------------------------------------------------------------------------
  // ev_in driver
  packet_t ev_queue[$];
  packet_t probe_log[$];

  // packets that the core holds in its queue while the step ends go to the model after the sweep
  bit model_hold = 1'b0;
  packet_t held_packets[$];
  bit ev_presented = 1'b0;
  int ev_gap = 0;
  longint last_accept_cycle = 0;
  bit window_armed = 1'b0;
  longint window_start = 0;

  initial forever begin
    @(negedge clk);
    if (ev_block) begin
      ev_in_valid = 1'b0;
      ev_presented = 1'b0;
    end else if (!ev_presented) begin
      if (ev_queue.size() > 0 && !chance(ev_gap)) begin
        ev_in_valid = 1'b1;
        ev_in_data = ev_queue[0];
        ev_presented = 1'b1;
      end else begin
        ev_in_valid = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (ev_in_valid && ev_in_ready) begin
      ev_presented = 1'b0;
      if (ev_queue.size() > 0) void'(ev_queue.pop_front());
      if (!reset_window) begin
        last_accept_cycle = cycle;
        if (window_armed && ev_in_data[63:61] <= TYPE_BROADCAST) begin
          window_start = cycle;
          window_armed = 1'b0;
        end
        if (model == null) probe_log.push_back(ev_in_data);
        else if (model_hold) held_packets.push_back(ev_in_data);
        else model.accept_packet(ev_in_data);
      end
    end
  end

  //--------------------------------------------------------------------------
  // ev_out monitor
  int ev_out_stall = 0;
  bit ev_out_hold = 1'b0;
  longint spikes_out = 0;
  longint responses_out = 0;
  packet_t last_out;
  int reads_pending = 0;

  initial forever begin
    @(negedge clk);
    ev_out_ready = !ev_out_hold && !chance(ev_out_stall);
  end

  always @(posedge clk) begin
    if (ev_out_valid && ev_out_ready && !reset_window) begin
      last_out = ev_out_data;
      if (ev_out_data[63:61] == TYPE_RESPONSE) begin
        responses_out++;
        if (reads_pending > 0) reads_pending--;
        if (model == null) begin
          fail($sformatf("ev_out: response %h before the model exists", ev_out_data));
        end else if (!model.match_response(ev_out_data)) begin
          fail($sformatf("ev_out: response %h, expected %s", ev_out_data,
                         model.out_responses.size() > 0 ?
                         $sformatf("%h", model.out_responses[0]) : "none"));
          if (model.out_responses.size() > 0) begin
            void'(model.out_responses.pop_front());
            void'(model.out_response_masks.pop_front());
          end
          model.response_sent();
        end else begin
          model.response_sent();
          pass_check("read response matches model");
        end
      end else begin
        spikes_out++;
        if (model == null || !model.match_spike(ev_out_data)) begin
          fail($sformatf("ev_out: packet %h, expected %s", ev_out_data,
                         (model != null && model.out_spikes.size() > 0) ?
                         $sformatf("%h", model.out_spikes[0]) : "none"));
          if (model != null && model.out_spikes.size() > 0) void'(model.match_spike(model.out_spikes[0]));
        end else begin
          pass_check("fan-out packet matches model");
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // mirror partner
  bit partner_up = 1'b0;
  int partner_taken = 0;
  int partner_received = 0;
  int partner_take_stall = 0;
  mirror_word_t partner_rx[$];
  logic [4:0] partner_credit_q = '0;
  int link_down_edges = 0;

  mirror_word_t partner_tx[$];
  int partner_sent = 0;
  int partner_gap = 0;
  longint partner_words_sent = 0;

  bit [1:0] dut_marker_steps[$];
  longint dut_marker_cycles[$];
  int markers_consumed = 0;
  longint dut_currents = 0;
  longint first_current_cycle = -1;
  longint last_current_cycle = 0;

  // words from the core: queue, take, count, credit flop
  always @(posedge clk) begin
    partner_credit_q = {partner_up, 4'(partner_taken)};
    if (partner_rx.size() > 0 && !chance(partner_take_stall)) begin
      void'(partner_rx.pop_front());
      partner_taken++;
    end
    link_down_edges = mir_tx_credit[4] ? 0 : link_down_edges + 1;
    if (mir_tx_valid && !reset_window) begin
      if (link_down_edges > 3) fail("mir_tx: word sent while the partner's link-up is low");
      if (((partner_received + 1 - int'(mir_tx_credit[3:0])) & 15) > 8 ||
          partner_rx.size() >= 8)
        fail($sformatf("mir_tx: more than eight words outstanding (sent %0d, credit %0d)",
                       partner_received + 1, mir_tx_credit[3:0]));
      else pass_check("mir_tx within eight credits");
      partner_received++;
      partner_rx.push_back(mir_tx_data);
      if (model == null || !model.match_mirror(mir_tx_data)) begin
        fail($sformatf("mir_tx: word %h, expected %s", mir_tx_data,
                       (model != null && model.out_mirror.size() > 0) ?
                       $sformatf("%h", model.out_mirror[0]) : "none"));
      end else begin
        pass_check("mirror word matches model");
      end
      if (mir_tx_data[31]) begin
        dut_marker_steps.push_back(mir_tx_data[1:0]);
        dut_marker_cycles.push_back(cycle);
      end else begin
        dut_currents++;
        if (first_current_cycle < 0) first_current_cycle = cycle;
        last_current_cycle = cycle;
      end
    end
  end

  always @(negedge clk) mir_tx_credit = partner_credit_q;

  // words to the core, sent only with its credit
  initial forever begin
    @(negedge clk);
    if (mirror_block || partner_tx.size() == 0 || !mir_rx_credit[4] || !partner_up ||
        ((partner_sent - int'(mir_rx_credit[3:0])) & 15) >= 8 || chance(partner_gap)) begin
      mir_rx_valid = 1'b0;
    end else begin
      mir_rx_valid = 1'b1;
      mir_rx_data = partner_tx[0];
    end
  end

  always @(posedge clk) begin
    if (!reset_window && rst_n) begin
      if (((partner_sent - int'(mir_rx_credit[3:0])) & 15) > 8)
        fail($sformatf("mir_rx_credit %0d runs ahead of the %0d words sent",
                       mir_rx_credit[3:0], partner_sent));
    end
    if (mir_rx_valid && !reset_window) begin
      if (trace_mirror) $display("trace cycle %0d: mir_rx %h, sent %0d, credit %0d", cycle, mir_rx_data,
                                 partner_sent + 1, mir_rx_credit[3:0]);
      partner_sent++;
      partner_words_sent++;
      if (partner_tx.size() > 0) void'(partner_tx.pop_front());
      if (model != null) model.take_partner_word(mir_rx_data);
    end
  end

  //--------------------------------------------------------------------------
  // ring host
  bit [7:0] ring_tx[$];
  bit ring_presented = 1'b0;
  int ring_gap = 0;
  int ring_stall = 0;
  bit [7:0] ring_rx_bytes[$];
  bit [31:0] ring_rx_frames[$];

  initial forever begin
    @(negedge ring_clk);
    if (ring_block) begin
      ring_in_valid = 1'b0;
      ring_presented = 1'b0;
    end else if (!ring_presented) begin
      if (ring_tx.size() > 0 && !chance(ring_gap)) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_tx[0];
        ring_presented = 1'b1;
      end else begin
        ring_in_valid = 1'b0;
      end
    end
    ring_out_ready = !chance(ring_stall);
  end

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      ring_presented = 1'b0;
      if (ring_tx.size() > 0) void'(ring_tx.pop_front());
    end
    if (trace_ring && ring_in_valid && ring_in_ready) $display("trace %0.1f ns: ring_in %02h", $realtime, ring_in_data);
    if (ring_out_valid && ring_out_ready && !ring_window) begin
      if (trace_ring) $display("trace %0.1f ns: ring_out %02h", $realtime, ring_out_data);
      ring_rx_bytes.push_back(ring_out_data);
      if (ring_rx_bytes.size() == 4) begin
        ring_rx_frames.push_back({ring_rx_bytes[0], ring_rx_bytes[1], ring_rx_bytes[2], ring_rx_bytes[3]});
        ring_rx_bytes.delete();
      end
    end
  end

  //--------------------------------------------------------------------------
  // registered outputs: nothing may change between clock edges
  // Scan chains 0 to 6 end on clk flops and chain 7 on a ring_clk flop.
  wire [110:0] clk_outputs = {ev_in_ready, ev_out_valid, ev_out_data, mir_tx_valid, mir_tx_data,
                              mir_rx_credit, scan_out[6:0]};
  wire [10:0] ring_outputs = {ring_in_ready, ring_out_valid, ring_out_data, scan_out[7]};

  initial begin
    logic [110:0] early;
    forever begin
      @(posedge clk);
      #(period_ns * 0.2);
      early = clk_outputs;
      #(period_ns * 0.6);
      if (clk_outputs !== early) fail($sformatf("clk outputs changed between edges: %h -> %h",
                                                early, clk_outputs));
      else pass_check("clk-domain outputs registered");
    end
  end

  initial begin
    logic [10:0] early;
    forever begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.1);
      early = ring_outputs;
      #(RING_PERIOD_NS * 0.8);
      if (ring_outputs !== early) fail($sformatf("ring outputs changed between edges: %h -> %h",
                                                 early, ring_outputs));
      else pass_check("ring-domain outputs registered");
    end
  end

  //--------------------------------------------------------------------------
  // tasks of the runs, kept in a class so that each is built once
  class core_bench;
    function void send(packet_t packet);
      ev_queue.push_back(packet);
    endfunction

    task wait_accepted(int limit = 50000);
      int waited = 0;
      while (ev_queue.size() > 0 || ev_presented) begin
        @(posedge clk);
        if (++waited > limit) begin
          fail($sformatf("ev_in: %0d packets not accepted (ready %b)", ev_queue.size(), ev_in_ready));
          finish_bench();
        end
      end
    endtask

    function void partner_send(mirror_word_t word);
      partner_tx.push_back(word);
      if (word[31]) host_step = (int'(word[1:0]) + 1) % 4;
    endfunction

    task wait_marker(int step, output longint at_cycle, input int limit = 60000);
      int waited = 0;
      while (dut_marker_steps.size() <= markers_consumed) begin
        @(posedge clk);
        if (++waited > limit) begin
          fail($sformatf("no phase marker for step %0d on mir_tx (model step %0d, queue %0d)",
                         step, model.step, ev_queue.size()));
          finish_bench();
        end
      end
      expect_equal("core marker step", dut_marker_steps[markers_consumed], step & 3);
      at_cycle = dut_marker_cycles[markers_consumed];
      markers_consumed++;
    endtask

    function void ring_push(bit [31:0] frame);
      for (int i = 3; i >= 0; i--) ring_tx.push_back(frame[8 * i +: 8]);
    endfunction

    task ring_frame(bit [31:0] frame, output bit [31:0] result);
      int waited = 0;
      ring_push(frame);
      while (ring_rx_frames.size() == 0) begin
        @(posedge ring_clk);
        if (++waited > 3000) begin
          fail($sformatf("ring: no frame back for %h (%0d bytes unsent)", frame, ring_tx.size()));
          finish_bench();
        end
      end
      result = ring_rx_frames.pop_front();
    endtask

    task ring_write(bit [7:0] address, bit [15:0] data);
      bit [31:0] result;
      ring_frame({2'd0, 6'd0, address, data}, result);
      expect_equal("ring write acknowledge", result, {2'd2, 6'd0, address, data});
      model.write_register(address, data);
    endtask

    task ring_read(bit [7:0] address, output bit [15:0] data);
      bit [31:0] result;
      ring_frame({2'd1, 6'd0, address, 16'd0}, result);
      expect_equal("ring read response header", result[31:16], {2'd3, 6'd0, address});
      data = result[15:0];
    endtask

    task check_register(bit [7:0] address);
      bit [15:0] data;
      ring_read(address, data);
      if (data != model.read_register(address))
        fail($sformatf("register %02h: expected %04h, seen %04h", address,
                       model.read_register(address), data));
      else pass_check("register read-back");
    endtask

    task check_registers();
      bit [7:0] unmapped[$] = '{8'h0a, 8'h0f, 8'h12, 8'h1f, 8'h30, 8'h80, 8'hff};
      for (int a = REG_STATUS; a <= REG_TAG_MISS; a++) check_register(a);
      check_register(REG_KSQ);
      check_register(REG_IN_SHIFT);
      for (int a = REG_GROUP; a < REG_GROUP + 16; a++) check_register(a);
      foreach (unmapped[i]) check_register(unmapped[i]);
    endtask

    // resets
    task partner_reset();
      partner_up = 1'b0;
      partner_sent = 0;
      partner_received = 0;
      partner_taken = 0;
      partner_rx.delete();
      partner_tx.delete();
    endtask

    task begin_clk_reset();
      reset_window = 1'b1;
      rst_n = 1'b0;
      if (trace_ring) $display("trace %0.1f ns: rst_n low", $realtime);
      ev_block = 1'b1;
      mirror_block = 1'b1;
      partner_reset();
      ev_queue.delete();
      if (model != null) model.reset_clk();
      markers_consumed = dut_marker_steps.size();
      reads_pending = 0;
      host_step = 0;
    endtask

    // ends the window once the core is surely in reset, and lets the partner up a little later
    task end_clk_reset(int edges_since_fall);
      repeat (edges_since_fall < 4 ? 4 - edges_since_fall : 0) @(posedge clk);
      markers_consumed = dut_marker_steps.size();
      reset_window = 1'b0;
      ev_block = 1'b0;
      mirror_block = 1'b0;
      fork
        begin
          repeat (4) @(posedge clk);
          partner_up = 1'b1;
        end
      join_none
    endtask

    task clk_reset_assert();
      @(posedge clk);
      #(period_ns * 0.3);
      begin_clk_reset();
    endtask

    // packets queued between assert and release are offered from the first cycle after release
    task clk_reset_release(int low_cycles);
      repeat (low_cycles) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      if (trace_ring) $display("trace %0.1f ns: rst_n high", $realtime);
      end_clk_reset(low_cycles);
    endtask

    task clk_reset(int low_cycles);
      clk_reset_assert();
      clk_reset_release(low_cycles);
    endtask

    task ring_reset(int low_edges, bit aligned = 1);
      ring_block = 1'b1;
      ring_tx.delete();
      if (aligned) begin
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.3);
      end
      ring_rst_n = 1'b0;
      ring_window = 1'b1;
      if (trace_ring) $display("trace %0.1f ns: ring reset", $realtime);
      fork
        begin
          repeat (4) @(posedge ring_clk);
          #(RING_PERIOD_NS * 0.2);
          ring_rx_bytes.delete();
          ring_rx_frames.delete();
          ring_window = 1'b0;
        end
      join_none
      repeat (low_edges) @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.3);
      ring_rst_n = 1'b1;
      ring_block = 1'b0;
    endtask

    task power_up();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      reset_window = 1'b1;
      ring_window = 1'b1;
      partner_reset();
      repeat (8) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      end_clk_reset(8);
      // Ring bytes from the power-up state are not judged until the ring
      // domain's own reset has acted.
      repeat (6) @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.2);
      ring_rx_bytes.delete();
      ring_rx_frames.delete();
      ring_window = 1'b0;
    endtask

    // table words
    function bit [31:0] fanin_directory(int tag, int kind, int base, int count, int channel);
      return {tag[7:0], kind[1:0], base[7:0], count[6:0], channel[6:0]};
    endfunction

    function bit [15:0] item(bit valid, bit partner, int engine, int neuron, int local_axon);
      return {valid, partner, engine[2:0], neuron[5:0], local_axon[4:0]};
    endfunction

    function bit [63:0] dense_entry(bit partner, int mask, int neuron, int rounds, int first_local);
      int count_minus_1 = rounds - 1;
      return {partner, 1'b0, mask[5:0], neuron[5:0], count_minus_1[5:0], first_local[9:0], 34'd0};
    endfunction

    function bit [63:0] conv_entry(bit partner, int mask, int neuron, int local_axon);
      return {partner, 1'b0, mask[5:0], neuron[5:0], local_axon[5:0], 44'd0};
    endfunction

    function bit [31:0] fanout_directory(int axon, int base, int count);
      return {axon[7:0], base[6:0], count[7:0], 9'd0};
    endfunction

    function bit [63:0] random_template();
      bit [63:0] template = rand64();
      template[63:61] = 3'(rand_int(0, 2));
      return template;
    endfunction

    function bit [63:0] random_sparse_entry(int kind, int partner_percent);
      bit [63:0] entry;
      for (int i = 0; i < 4; i++)
        entry[16 * i +: 16] = item(chance(85), chance(partner_percent), rand_int(0, 7),
                                   rand_int(0, 63), rand_int(0, 31));
      return entry;
    endfunction

    function bit [63:0] state(int potential, int current, int threshold, int group);
      return state_word(potential, current, threshold, group, 1'b0, 5'd0);
    endfunction

    function int wide_table(int select);
      return !(select == TABLE_FANIN_DIRECTORY || select == TABLE_FANOUT_DIRECTORY);
    endfunction

    function void write_table(int select, int address, bit [63:0] word);
      send(make_write(4'(select), 1'b0, 8'(address), word[31:0]));
      if (wide_table(select)) send(make_write(4'(select), 1'b1, 8'(address), word[63:32]));
    endfunction

    function packet_t spike(int phase, int tag, int axon);
      return make_spike(3'(rand_int(0, 2)), 2'(phase), 8'(tag), 8'(axon), 23'(next_random()));
    endfunction

    function packet_t read_packet(int select, int half, int address);
      return make_read(4'(select), 1'(half), 8'(address), 3'(rand_int(0, 7)), 3'(rand_int(0, 7)),
                       8'(next_random()));
    endfunction

    // one read outstanding: wait for the earlier response first
    task read_table(int select, int half, int address, bit wait_response = 1);
      int waited = 0;
      while (reads_pending > 0) begin
        @(posedge clk);
        if (++waited > 50000) begin
          fail("read response never came");
          finish_bench();
        end
      end
      reads_pending = 1;
      send(read_packet(select, half, address));
      if (wait_response) begin
        while (reads_pending > 0) begin
          @(posedge clk);
          if (++waited > 50000) begin
            fail($sformatf("no response to read of table %0d word %0d", select, address));
            finish_bench();
          end
        end
      end
    endtask

    task check_states(int first_engine = 0, int last_engine = 5);
      for (int e = first_engine; e <= last_engine && e < engines; e++)
        for (int n = 0; n < 64; n++) begin
          read_table(TABLE_STATES + e, 0, n, 0);
          read_table(TABLE_STATES + e, 1, n, 0);
        end
      wait_reads();
    endtask

    task wait_reads();
      int waited = 0;
      while (reads_pending > 0) begin
        @(posedge clk);
        if (++waited > 50000) begin
          fail("read response never came");
          finish_bench();
        end
      end
    endtask

    // quiet points
    task wait_quiet(int limit = 200000);
      int waited = 0;
      bit [15:0] status;
      while (ev_queue.size() > 0 || ev_presented || partner_tx.size() > 0 || mir_rx_valid ||
             partner_rx.size() > 0 || !model.outputs_drained() || reads_pending > 0) begin
        @(posedge clk);
        if (++waited > limit) begin
          fail($sformatf("not quiet: in %0d, partner %0d, spikes %0d, responses %0d, mirror %0d%s",
                         ev_queue.size(), partner_tx.size(), model.out_spikes.size(),
                         model.out_responses.size(), model.out_mirror.size(),
                         model.out_mirror.size() > 0 ?
                         $sformatf(" (next %h)", model.out_mirror[0]) : ""));
          finish_bench();
        end
      end
      repeat (8) @(posedge clk);
      for (int tries = 0; ; tries++) begin
        ring_read(REG_STATUS, status);
        if (status[0] && status[1] && !status[4]) break;
        if (tries > 100) begin
          fail($sformatf("STATUS %04h never idle", status));
          finish_bench();
        end
      end
      expect_equal("STATUS at a quiet point", status, model.quiet_status());
      model.mark_quiet();
    endtask

    task wait_step(int step);
      bit [15:0] status;
      for (int tries = 0; ; tries++) begin
        ring_read(REG_STATUS, status);
        if (status[3:2] == 2'(step)) break;
        if (tries > 400) begin
          fail($sformatf("STATUS step stays %0d, expected %0d", status[3:2], step & 3));
          finish_bench();
        end
      end
    endtask

    // end of step by a tick, the partner's marker after the core's own
    task end_step_tick();
      longint at;
      int step = host_step;
      send(make_tick(2'(step)));
      wait_marker(step, at);
      partner_send(make_marker(2'(step)));
    endtask

    task end_step_marker();
      longint at;
      int step = host_step;
      wait_accepted();
      partner_send(make_marker(2'(step)));
      wait_marker(step, at);
    endtask

    task final_checks();
      wait_quiet();
      check_registers();
      for (int a = REG_SWEEPS; a <= REG_TAG_MISS; a++) begin
        ring_write(a, 16'(next_random()));
        check_register(a);
      end
      foreach (model.errors[i]) fail(model.errors[i]);
      if (model.outputs_drained()) pass_check("every expected output seen");
    endtask

    // start of every run: reset, engine count, tables known to the model
    task probe_engines();
      bit [15:0] half_count;
      bit [15:0] other_count;
      for (int e = 0; e < 6; e++) send(make_write(TABLE_WEIGHTS + 4'(e), 1'b1, 8'd0, 32'd0));
      for (int e = 0; e < 6; e++) send(make_write(TABLE_STATES + 4'(e), 1'b1, 8'd0, 32'd0));
      wait_accepted();
      repeat (20) @(posedge clk);
      ring_read(REG_ERR_HALF, half_count);
      ring_read(REG_ERR_OTHER, other_count);
      engines = half_count / 2;
      if (half_count % 2 != 0 || engines < 3 || engines > 6 || other_count != 12 - half_count) begin
        fail($sformatf("engine probe: ERR_HALF %0d, ERR_OTHER %0d", half_count, other_count));
        finish_bench();
      end
      pass_check("engine count probed");
      $display("engines: %0d", engines);
      model = new("core", engines);
      foreach (probe_log[i]) model.accept_packet(probe_log[i]);
    endtask

    task init_tables(int threshold = 32767, int group = 0);
      for (int e = 0; e < engines; e++)
        for (int n = 0; n < 64; n++) write_table(TABLE_STATES + e, n, state(0, 0, threshold, group));
      for (int n = 0; n < 256 && n < 64 * engines; n++) write_table(TABLE_FANOUT_DIRECTORY, n, 0);
    endtask

    task random_weights(int low, int high);
      for (int e = 0; e < engines; e++)
        for (int a = 0; a < 256; a++) begin
          bit [63:0] word;
          for (int lane = 0; lane < 4; lane++) word[16 * lane +: 16] = 16'(rand_int(low, high));
          write_table(TABLE_WEIGHTS + e, a, word);
        end
    endtask

    task random_templates();
      for (int a = 0; a < 128; a++) write_table(TABLE_FANOUT_ENTRIES, a, random_template());
    endtask

    // ev_in to the first accumulate written, seen as the partner-bound word issued with it
    task measure_latency(int tag, int axon, output longint latency);
      longint earlier = dut_currents;
      int waited = 0;
      send(spike(host_step, tag, axon));
      while (dut_currents == earlier) begin
        @(posedge clk);
        if (++waited > 100) begin
          fail("no partner-bound word after a spike");
          finish_bench();
        end
      end
      latency = last_current_cycle - last_accept_cycle;
      $display("ev_in to first accumulate written: %0d cycles", latency);
      if (latency > 10) fail($sformatf("first accumulate written %0d cycles after ev_in", latency));
      else pass_check("first accumulate within 10 cycles of ev_in");
      wait_quiet();
    endtask

    // workload: type-2 entries on every engine, back-to-back spikes, several steps
    task run_workload();
      longint total_accumulates = 0;
      longint total_cycles = 0;
      longint latency;
      real figure;
      int axons = 16;

      ring_write(REG_KSQ, 16'd9);
      ring_write(REG_IN_SHIFT, 16'd6);
      ring_write(REG_GROUP + 0, 16'h0020);
      ring_write(REG_GROUP + 1, -16'sd64);
      for (int e = 0; e < engines; e++)
        for (int n = 0; n < 64; n++)
          write_table(TABLE_STATES + e, n, state(rand_int(-200, 200), 0, rand_int(100, 1500), 0));
      for (int n = 0; n < 256 && n < 64 * engines; n++)
        write_table(TABLE_FANOUT_DIRECTORY, n, fanout_directory(rand_int(0, 255), rand_int(0, 127),
                                                               rand_int(0, 2)));
      random_templates();
      random_weights(-300, 700);
      for (int a = 0; a < axons; a++) begin
        write_table(TABLE_FANIN_DIRECTORY, a, fanin_directory(8'h40 + a, 2, 2 * a, 2, a));
        write_table(TABLE_FANIN_ENTRIES, 2 * a, dense_entry(0, 6'h3f, rand_int(0, 63), 64,
                                                            rand_int(0, 1023)));
        write_table(TABLE_FANIN_ENTRIES, 2 * a + 1, dense_entry(0, 6'h3f, rand_int(0, 63), 64,
                                                                rand_int(0, 1023)));
      end
      write_table(TABLE_FANIN_DIRECTORY, 100, fanin_directory(1, 0, 100, 1, 0));
      write_table(TABLE_FANIN_ENTRIES, 100, {32'd0, item(1, 1, 1, 2, 0), item(1, 0, 0, 1, 0)});
      wait_quiet();
      measure_latency(1, 100, latency);

      // one window a step, from the first spike accepted to the core's marker
      for (int s = 0; s < 4; s++) begin
        longint marker_cycle;
        longint window;
        longint accumulates = model.local_accumulates;
        int step = host_step;
        window_armed = 1'b1;
        for (int k = 0; k < 20; k++) begin
          int a = rand_int(0, axons - 1);
          send(spike(step, 8'h40 + a, a));
        end
        send(make_tick(2'(step)));
        wait_marker(step, marker_cycle);
        accumulates = model.local_accumulates - accumulates;
        window = marker_cycle - window_start - latency;
        partner_send(make_marker(2'(step)));
        total_accumulates += accumulates;
        total_cycles += window;
        $display("step %0d: %0d accumulates in %0d cycles", step, accumulates, window);
        wait_step((step + 1) % 4);
      end
      wait_quiet();
      check_states();

      figure = real'(total_accumulates) / real'(total_cycles);
      $display("FIGURE accumulates_per_cycle %0.3f", figure);
      $display("FIGURE engines %0d", engines);
      if (figure < 0.975 * engines)
        fail($sformatf("%0.3f accumulates a cycle, below 0.975 x %0d engines", figure, engines));
      else pass_check("accumulates a cycle at least 0.975 x engines");
    endtask

    // fan-in entry types, weight address, tag miss, count 0
    function int axon_of(int a);
      return a < 7 ? a : 200 + 3 * a;
    endfunction

    task run_fanin();
      int tags[16];
      int ksq_values[4] = '{1, 9, 0, 127};

      init_tables();
      random_weights(-2000, 2000);

      // type 0: items of absent engines, invalid items and partner-bound items
      tags[1] = 8'h11;
      write_table(TABLE_FANIN_DIRECTORY, 1, fanin_directory(tags[1], 0, 10, 2, 3));
      write_table(TABLE_FANIN_ENTRIES, 10, {item(1, 1, 2, 9, 0), item(0, 0, 1, 7, 3),
                                            item(1, 0, 1, 5, 3), item(1, 0, 0, 5, 7)});
      write_table(TABLE_FANIN_ENTRIES, 11, {item(1, 1, 0, 33, 2), item(1, 0, 0, 5, 1),
                                            item(1, 0, engines - 1, 63, 0), item(1, 0, 7, 1, 0)});

      // type 1: local axons, with g * KSQ + local past 1023 at the larger KSQ values
      tags[2] = 8'h22;
      write_table(TABLE_FANIN_DIRECTORY, 2, fanin_directory(tags[2], 1, 20, 3, 113));
      for (int a = 20; a < 23; a++) write_table(TABLE_FANIN_ENTRIES, a, random_sparse_entry(1, 25));

      // type 2: entries wrapping at 256, neurons at 64, locals at 1024, absent engines in the mask
      tags[3] = 8'h33;
      write_table(TABLE_FANIN_DIRECTORY, 3, fanin_directory(tags[3], 2, 254, 3, 5));
      write_table(TABLE_FANIN_ENTRIES, 254, dense_entry(0, 6'h3f, 60, 8, 1020));
      write_table(TABLE_FANIN_ENTRIES, 255, dense_entry(1, 6'h05, 0, 1, 0));
      write_table(TABLE_FANIN_ENTRIES, 0, dense_entry(0, 6'h32, 62, 4, 17));

      // type 3: convolution
      tags[4] = 8'h44;
      write_table(TABLE_FANIN_DIRECTORY, 4, fanin_directory(tags[4], 3, 40, 2, 7));
      write_table(TABLE_FANIN_ENTRIES, 40, conv_entry(0, 6'h0f, 12, 40));
      write_table(TABLE_FANIN_ENTRIES, 41, conv_entry(1, 6'h3f, 63, 63));

      // count 0, and a tag that the spikes miss
      tags[5] = 8'h55;
      write_table(TABLE_FANIN_DIRECTORY, 5, fanin_directory(tags[5], 2, 50, 0, 9));
      tags[6] = 8'h67;
      write_table(TABLE_FANIN_DIRECTORY, 6, fanin_directory(8'h66, 0, 10, 2, 3));

      // random directory words and entries
      for (int a = 7; a < 16; a++) begin
        int kind = rand_int(0, 3);
        int base = 100 + 8 * a;
        int count = rand_int(1, 4);
        tags[a] = rand_int(0, 255);
        write_table(TABLE_FANIN_DIRECTORY, axon_of(a), fanin_directory(tags[a], kind, base, count,
                                                             rand_int(0, 127)));
        for (int j = 0; j < count; j++) begin
          bit [63:0] entry;
          if (kind < 2) entry = random_sparse_entry(kind, 20);
          else if (kind == 2) entry = dense_entry(chance(20), rand_int(0, 63), rand_int(0, 63),
                                                  rand_int(1, 16), rand_int(0, 1023));
          else entry = conv_entry(chance(20), rand_int(0, 63), rand_int(0, 63), rand_int(0, 63));
          write_table(TABLE_FANIN_ENTRIES, base + j, entry);
        end
      end
      wait_quiet();

      foreach (ksq_values[k]) begin
        if (k > 0) ring_write(REG_KSQ, 16'(ksq_values[k]));
        for (int r = 0; r < 3; r++)
          for (int a = 1; a < 16; a++) send(spike(0, tags[a], axon_of(a)));
        wait_quiet();
        if (k % 2 == 1) check_states();
      end
      end_step_tick();
    endtask

    // neuron models through the fire sweep and the fan-out walk
    task run_neuron_models();
      int fanout_neurons = 64 * engines < 256 ? 64 * engines : 256;

      ring_write(REG_IN_SHIFT, 16'd3);
      ring_write(REG_GROUP + 0, 16'h0040);
      ring_write(REG_GROUP + 1, -16'sd200);
      ring_write(REG_GROUP + 4, 16'h0231);
      ring_write(REG_GROUP + 5, 16'd50);
      ring_write(REG_GROUP + 6, 16'd300);
      ring_write(REG_GROUP + 7, 16'd250);
      ring_write(REG_GROUP + 8, 16'h0012);
      ring_write(REG_GROUP + 12, 16'h0053);
      ring_write(REG_GROUP + 13, 16'd1234);

      // random states, extremes in neurons 0 to 3 of every engine
      for (int e = 0; e < engines; e++)
        for (int n = 0; n < 64; n++) begin
          int potential = rand_int(-3000, 3000);
          int current = rand_int(-40000, 80000);
          int threshold = rand_int(-500, 2500);
          int group = n % 4;
          case (n)
            0: begin potential = 32767; current = 8388607; threshold = 0; end
            1: begin potential = -32768; current = -8388608; threshold = -32768; end
            2: begin potential = 100; current = 0; threshold = -32768; end
            3: begin potential = 0; current = 0; threshold = 32767; end
            default: ;
          endcase
          if (e >= 4) begin
            group = 0;
            threshold = rand_int(-2000, 200);
          end
          write_table(TABLE_STATES + e, n, state_word(potential, current, threshold, group, chance(50),
                                                      5'(rand_int(0, 31))));
        end
      for (int n = 0; n < fanout_neurons; n++)
        write_table(TABLE_FANOUT_DIRECTORY, n,
                    n == 5 ? fanout_directory(8'hab, 125, 6) :
                    fanout_directory(rand_int(0, 255), rand_int(0, 127), rand_int(0, 3)));
      random_templates();
      random_weights(-500, 500);
      write_table(TABLE_FANIN_DIRECTORY, 0, fanin_directory(1, 3, 0, 4, 11));
      for (int j = 0; j < 4; j++)
        write_table(TABLE_FANIN_ENTRIES, j, conv_entry(0, 6'h3f, rand_int(4, 63), rand_int(0, 63)));
      write_table(TABLE_FANIN_DIRECTORY, 1, fanin_directory(2, 2, 4, 1, 12));
      write_table(TABLE_FANIN_ENTRIES, 4, dense_entry(0, 6'h3f, 0, 64, 0));
      wait_quiet();

      for (int s = 0; s < 4; s++) begin
        int step = host_step;
        for (int k = 0; k < 6; k++) send(spike(step, k % 2 + 1, k % 2));
        // partner currents stay off the saturated neurons, whose order would matter
        for (int k = 0; k < 40; k++)
          partner_send(make_current(rand_int(0, engines - 1), rand_int(8, 63), rand_int(-3000, 6000)));
        // boundaries of the current-to-potential saturation, in readout neurons
        if (s == 3)
          for (int e = 0; e < engines; e++) begin
            write_table(TABLE_STATES + e, 4, state(0, -32766, 0, 0));
            write_table(TABLE_STATES + e, 5, state(0, 32768, 0, 0));
            write_table(TABLE_STATES + e, 6, state(0, -32769, 0, 0));
            write_table(TABLE_STATES + e, 7, state(-1, 32766, 0, 0));
          end
        end_step_tick();
        wait_quiet();
        check_states();

        // every group through several models
        if (s == 1) begin
          ring_write(REG_GROUP + 0, 16'h0000);
          ring_write(REG_GROUP + 4, 16'h0011);
          ring_write(REG_GROUP + 7, -16'sd100);
        end
        if (s == 2) begin
          ring_write(REG_IN_SHIFT, 16'd0);
          ring_write(REG_GROUP + 0, 16'h0002);
          ring_write(REG_GROUP + 4, 16'h0ff1);
          ring_write(REG_GROUP + 6, -16'sd300);
          ring_write(REG_GROUP + 8, 16'h0030);
          ring_write(REG_GROUP + 9, -16'sd77);
          ring_write(REG_GROUP + 12, 16'h0101);
          ring_write(REG_GROUP + 14, 16'd100);
          ring_write(REG_GROUP + 15, 16'd20);
        end
      end
      if (engines >= 5) pass_check("neurons 256 and above fire without fan-out");
      else $display("neurons 256 and above: none with %0d engines", engines);
    endtask

    // DR-1: one neuron at distances 1, 2 and 3, local and received, across the sweep
    task run_forwarding();
      int conv_neurons[8] = '{5, 9, 5, 5, 7, 8, 5, 0};
      int mirror_neurons[12] = '{5, 9, 5, 5, 7, 8, 5, 5, 9, 9, 5, 63};

      ring_write(REG_IN_SHIFT, 16'd8);
      init_tables();
      for (int e = 0; e < engines; e++)
        for (int n = 0; n < 64; n++)
          write_table(TABLE_STATES + e, n, state_word(rand_int(-1000, 1000), rand_int(-10000, 10000),
                                                      rand_int(16000, 32767), rand_int(0, 3), chance(50),
                                                      5'(rand_int(0, 31))));
      random_weights(-1000, 1000);
      write_table(TABLE_FANIN_DIRECTORY, 0, fanin_directory(1, 3, 0, 8, 2));
      foreach (conv_neurons[i]) write_table(TABLE_FANIN_ENTRIES, i, conv_entry(0, 6'h3f, conv_neurons[i], i + 1));
      write_table(TABLE_FANIN_DIRECTORY, 1, fanin_directory(2, 1, 8, 2, 3));
      write_table(TABLE_FANIN_ENTRIES, 8, {item(1, 0, 0, 5, 3), item(1, 0, 0, 5, 2), item(1, 0, 0, 9, 1),
                                           item(1, 0, 0, 5, 0)});
      write_table(TABLE_FANIN_ENTRIES, 9, {item(1, 0, 1, 5, 7), item(1, 0, 0, 9, 6), item(1, 0, 1, 5, 5),
                                           item(1, 0, 0, 5, 4)});
      write_table(TABLE_FANIN_DIRECTORY, 2, fanin_directory(3, 2, 10, 2, 4));
      write_table(TABLE_FANIN_ENTRIES, 10, dense_entry(0, 6'h3f, 4, 3, 0));
      write_table(TABLE_FANIN_ENTRIES, 11, dense_entry(0, 6'h3f, 5, 1, 9));
      write_table(TABLE_FANIN_DIRECTORY, 3, fanin_directory(4, 3, 12, 3, 5));
      write_table(TABLE_FANIN_ENTRIES, 12, conv_entry(0, 6'h3f, 63, 1));
      write_table(TABLE_FANIN_ENTRIES, 13, conv_entry(0, 6'h3f, 62, 2));
      write_table(TABLE_FANIN_ENTRIES, 14, conv_entry(0, 6'h3f, 63, 3));
      write_table(TABLE_FANIN_DIRECTORY, 4, fanin_directory(5, 3, 15, 2, 6));
      write_table(TABLE_FANIN_ENTRIES, 15, conv_entry(0, 6'h3f, 0, 4));
      write_table(TABLE_FANIN_ENTRIES, 16, conv_entry(0, 6'h3f, 0, 5));
      wait_quiet();

      for (int s = 0; s < 3; s++) begin
        longint at;
        int step = host_step;
        int next = (step + 1) % 4;

        // back-to-back spikes and received words on the same neurons
        for (int k = 0; k < 30; k++) begin
          int a = rand_int(0, 2);
          send(spike(step, a + 1, a));
        end
        for (int e = 0; e < engines; e++)
          foreach (mirror_neurons[i]) partner_send(make_current(e, mirror_neurons[i], rand_int(-1000, 1000)));
        send(spike(step, 5, 4));

        // step p + 1 queued behind: its first spike ends step p at the head
        send(spike(next, 4, 3));
        send(spike(next, 5, 4));
        send(spike(next, 1, 0));
        wait_marker(step, at);
        partner_send(make_marker(2'(step)));
        for (int e = 0; e < engines; e++) begin
          partner_send(make_current(e, 63, rand_int(-1000, 1000)));
          partner_send(make_current(e, 63, rand_int(-1000, 1000)));
          partner_send(make_current(e, 62, rand_int(-1000, 1000)));
          partner_send(make_current(e, 0, rand_int(-1000, 1000)));
        end
        send(make_tick(2'(next)));
        wait_marker(next, at);
        partner_send(make_marker(2'(next)));
        wait_quiet();
        check_states();
      end
    endtask

    // DR-2: reads while ev_out is saturated by a fan-out walk, and a second read dropped
    task run_table_reads();
      longint earlier;
      packet_t presented;
      packet_t first_out;
      int waited;

      init_tables();
      random_templates();
      random_weights(-100, 100);
      for (int a = 0; a < 256; a++) begin
        write_table(TABLE_FANIN_DIRECTORY, a, fanin_directory(8'hff, 0, a, 0, 0));
        write_table(TABLE_FANIN_ENTRIES, a, rand64());
      end
      for (int n = 0; n < 16; n++) begin
        write_table(TABLE_STATES, n, state(0, 0, -32768, 0));
        write_table(TABLE_FANOUT_DIRECTORY, n, fanout_directory(rand_int(0, 255), rand_int(0, 127), 8) |
                                               rand_int(0, 511));
      end
      for (int n = 0; n < 4; n++) begin
        write_table(TABLE_STATES + 1, n, state(0, 0, -32768, 0));
        write_table(TABLE_FANOUT_DIRECTORY, 64 + n, fanout_directory(rand_int(0, 255), rand_int(0, 127), 8));
      end
      write_table(TABLE_FANIN_DIRECTORY, 0, fanin_directory(1, 3, 0, 2, 0));
      write_table(TABLE_FANIN_ENTRIES, 0, conv_entry(0, 6'h3f, 20, 0));
      write_table(TABLE_FANIN_ENTRIES, 1, conv_entry(0, 6'h3f, 21, 1));
      wait_quiet();

      // the walk of step 0 stalls against ev_out
      ev_out_hold = 1'b1;
      end_step_tick();
      repeat (150) @(posedge clk);
      earlier = spikes_out + responses_out;

      // the first read fills the response register, the second is dropped
      read_table(TABLE_FANIN_DIRECTORY, 0, 0, 0);
      wait_accepted();
      repeat (20) @(posedge clk);
      send(read_packet(TABLE_WEIGHTS, 1, 3));

      // input keeps flowing while the output is stalled
      for (int k = 0; k < 6; k++) begin
        send(spike(1, 1, 0));
        write_table(TABLE_WEIGHTS, 200 + k, rand64());
      end
      write_table(TABLE_FANIN_DIRECTORY, 9, fanin_directory(9, 0, 0, 0, 0));
      wait_accepted(400);
      pass_check("input accepted while ev_out is stalled");
      repeat (30) @(posedge clk);
      expect_equal("nothing leaves while ev_out_ready is low", spikes_out + responses_out, earlier);

      // the waiting response goes ahead of the queued fan-out packets; the packet
      // already presented at the pins may leave first
      presented = ev_out_valid ? ev_out_data : '0;
      ev_out_hold = 1'b0;
      waited = 0;
      while (spikes_out + responses_out < earlier + 2) begin
        @(posedge clk);
        if (spikes_out + responses_out == earlier + 1) first_out = last_out;
        if (++waited > 1000) begin
          fail("ev_out stays silent after ev_out_ready rose");
          finish_bench();
        end
      end
      if (first_out[63:61] == TYPE_RESPONSE) pass_check("response ahead of fan-out packets");
      else if (first_out == presented && last_out[63:61] == TYPE_RESPONSE)
        pass_check("response ahead of fan-out packets");
      else fail($sformatf("fan-out packets %h, %h left ahead of the waiting response", first_out, last_out));

      // reads of every table while the walk runs against a stalling output
      ev_out_stall = 50;
      for (int k = 0; k < 40; k++) begin
        read_table(rand_int(0, 15), rand_int(0, 1), rand_int(0, 255));
      end
      for (int n = 0; n < 16; n++) read_table(TABLE_FANOUT_DIRECTORY, 0, n);
      ev_out_stall = 0;
      end_step_tick();
      wait_quiet();
    endtask

    // DR-3 and the link: latency, link-up, both directions at full rate over many steps
    task run_mirror_credits();
      longint first_latency;
      init_tables();
      random_weights(-500, 500);

      // a local item and a partner-bound item in one entry issue together
      write_table(TABLE_FANIN_DIRECTORY, 0, fanin_directory(1, 0, 0, 1, 1));
      write_table(TABLE_FANIN_ENTRIES, 0, {32'd0, item(1, 1, 1, 2, 0), item(1, 0, 0, 1, 0)});
      write_table(TABLE_FANIN_DIRECTORY, 1, fanin_directory(2, 0, 1, 1, 2));
      write_table(TABLE_FANIN_ENTRIES, 1, {32'd0, item(1, 0, 1, 7, 0), item(1, 1, 0, 3, 0)});
      for (int a = 2; a < 6; a++) begin
        write_table(TABLE_FANIN_DIRECTORY, a, fanin_directory(a + 1, 2, 4 + a, 1, a));
        write_table(TABLE_FANIN_ENTRIES, 4 + a, dense_entry(1, 6'h3f, rand_int(0, 63), 64, rand_int(0, 1023)));
      end
      wait_quiet();

      // nothing leaves while the partner's link-up is low
      partner_up = 1'b0;
      repeat (4) @(posedge clk);
      send(spike(0, 3, 2));
      repeat (300) @(posedge clk);
      expect_equal("no mirror word while link-up is low", dut_currents, 0);
      partner_up = 1'b1;
      wait_quiet();

      // latency, with the local item first or second in the entry: the items of one entry
      // issue together, so the partner-bound word leaves in the same cycle either way
      for (int trial = 0; trial < 4; trial++) begin
        longint latency;
        measure_latency(trial % 2 + 1, trial % 2, latency);
        if (trial == 0) first_latency = latency;
        else expect_equal("partner-bound word leaves with the local item issued with it", latency, first_latency);
      end

      // many steps of partner-bound items both ways; the partner stalls its queue from step 3
      for (int s = 0; s < 6; s++) begin
        longint at;
        longint tx_before = dut_currents;
        longint rx_before = partner_words_sent;
        longint rx_first = 0;
        int step = host_step;
        int waited = 0;
        first_current_cycle = -1;
        partner_take_stall = s >= 3 ? 30 : 0;
        for (int k = 0; k < 4; k++) send(spike(step, k + 3, k + 2));
        // words naming an absent engine are taken and discarded
        if (s >= 2)
          for (int k = 0; k < 600; k++)
            partner_send(make_current(k % 50 == 0 ? rand_int(engines, 7) : rand_int(0, engines - 1),
                                      rand_int(0, 63), rand_int(-200, 200)));
        send(make_tick(2'(step)));
        if (s >= 2) begin
          while (partner_words_sent < rx_before + 600) begin
            @(posedge clk);
            if (partner_words_sent == rx_before + 100) rx_first = cycle;
            if (++waited > 20000) begin
              fail("partner words not taken by the core");
              finish_bench();
            end
          end
          if (real'(500) / real'(cycle - rx_first) < 0.9)
            fail($sformatf("core took 500 received words in %0d cycles", cycle - rx_first));
          else pass_check("received words drain at full rate");
        end
        wait_marker(step, at);
        if (s < 2) begin
          real rate = real'(dut_currents - tx_before) / real'(last_current_cycle - first_current_cycle + 1);
          $display("step %0d: %0d partner-bound words at %0.3f a cycle", step, dut_currents - tx_before, rate);
          if (rate < 0.95) fail($sformatf("partner-bound words leave at %0.3f a cycle", rate));
          else pass_check("partner-bound words leave at full rate");
        end
        partner_send(make_marker(2'(step)));
      end
      partner_take_stall = 0;
      wait_quiet();
      check_states();
    endtask

    // DR-5: ring frames, ring access right after each reset, ring reset in a write, rst_n in a crossing
    task wait_ring_sent(int limit = 2000, int left = 0);
      int waited = 0;
      while (ring_tx.size() > left) begin
        @(posedge ring_clk);
        if (++waited > limit) begin
          fail("ring bytes not taken");
          finish_bench();
        end
      end
    endtask

    task wait_ring_frame(output bit [31:0] frame);
      int waited = 0;
      while (ring_rx_frames.size() == 0) begin
        @(posedge ring_clk);
        if (++waited > 3000) begin
          fail("ring: no frame back");
          finish_bench();
        end
      end
      frame = ring_rx_frames.pop_front();
    endtask

    task run_ring_resets();
      bit [31:0] burst_expected[$];
      bit [31:0] result;
      bit [15:0] value;
      int delays[6] = '{0, 2, 5, 9, 12, 16};

      // frames for later nodes lose a hop, returning frames pass unchanged
      for (int hop = 1; hop < 4; hop++) begin
        ring_frame({2'd0, 6'(hop), REG_KSQ, 16'h0055}, result);
        expect_equal("ring write for a later node passed on", result, {2'd0, 6'(hop - 1), REG_KSQ, 16'h0055});
        ring_frame({2'd1, 6'(hop), REG_SWEEPS, 16'h0000}, result);
        expect_equal("ring read for a later node passed on", result, {2'd1, 6'(hop - 1), REG_SWEEPS, 16'h0000});
      end
      ring_frame({2'd2, 6'd5, REG_KSQ, 16'h1234}, result);
      expect_equal("acknowledge passed unchanged", result, {2'd2, 6'd5, REG_KSQ, 16'h1234});
      ring_frame({2'd3, 6'd0, REG_IN_SHIFT, 16'hbeef}, result);
      expect_equal("read response passed unchanged", result, {2'd3, 6'd0, REG_IN_SHIFT, 16'hbeef});
      // frames back to back against a stalling ring_out leave whole and in order
      ring_stall = 60;
      for (int k = 0; k < 12; k++) begin
        bit [1:0] command = 2'(rand_int(0, 3));
        bit [5:0] hop = chance(50) ? 6'd0 : 6'(rand_int(1, 8));
        bit [7:0] address = chance(50) ? REG_GROUP + 8'(rand_int(0, 15)) : 8'(rand_int(0, 255));
        bit [15:0] data = 16'(next_random());
        bit [31:0] frame = {command, hop, address, data};
        if (command == 2'd0 && hop == 0) begin
          burst_expected.push_back({2'd2, 6'd0, address, data});
          model.write_register(address, data);
        end else if (command == 2'd1 && hop == 0) begin
          burst_expected.push_back({2'd3, 6'd0, address, model.read_register(address)});
        end else if (command < 2) begin
          burst_expected.push_back({command, hop - 6'd1, address, data});
        end else begin
          burst_expected.push_back(frame);
        end
        ring_push(frame);
      end
      foreach (burst_expected[k]) begin
        wait_ring_frame(result);
        expect_equal("ring frames in order under ring_out stalls", result, burst_expected[k]);
      end
      ring_stall = 0;
      check_registers();

      ring_write(REG_STATUS, 16'hffff);
      ring_write(8'h0c, 16'h1234);
      ring_write(8'h40, 16'hffff);
      ring_write(REG_GROUP + 6, 16'h8001);
      ring_write(REG_KSQ, 16'hffff);
      ring_write(REG_IN_SHIFT, 16'hfff5);
      ring_write(REG_GROUP + 8, 16'hffff);
      check_registers();

      // ring access in the first ring cycle after ring_rst_n
      ring_reset(3);
      ring_write(REG_KSQ, 16'd3);
      check_register(REG_KSQ);
      pass_check("ring access in the first cycle after ring reset");

      // no frame taken while the clk domain is in reset; ring and ev_in right after it
      clk_reset_assert();
      repeat (6) @(posedge ring_clk);
      ring_push({2'd0, 6'd0, REG_IN_SHIFT, 16'h0005});
      repeat (10) @(posedge ring_clk);
      expect_equal("ring bytes taken while the clk domain is in reset", 4 - ring_tx.size(), 0);
      write_table(TABLE_FANIN_DIRECTORY, 77, 32'h1234_5678);
      send(read_packet(TABLE_FANIN_DIRECTORY, 0, 77));
      reads_pending = 1;
      clk_reset_release(20);
      wait_ring_frame(result);
      expect_equal("ring write acknowledge", result, {2'd2, 6'd0, REG_IN_SHIFT, 16'h0005});
      model.write_register(REG_IN_SHIFT, 16'h0005);
      check_register(REG_IN_SHIFT);
      check_register(REG_KSQ);
      wait_quiet();
      pass_check("ring and ev_in access in the first cycle after rst_n");

      // ring_rst_n in the middle of a frame: the partial frame is dropped
      ring_tx.push_back({2'd0, 6'd0});
      ring_tx.push_back(REG_KSQ);
      wait_ring_sent();
      ring_reset(2);
      check_register(REG_KSQ);
      check_register(REG_IN_SHIFT);
      pass_check("partial frame dropped by ring reset");

      // ring_rst_n around the last byte of a write: old or new value, never other data,
      // and no frame afterwards
      for (int trial = 0; trial < 14; trial++) begin
        bit [15:0] old_value = model.read_register(REG_GROUP + 5);
        bit [15:0] new_value = 16'(next_random());
        ring_push({2'd0, 6'd0, REG_GROUP + 8'd5, new_value});
        #(12.0 + trial * 2.3);
        ring_reset(2, 0);
        repeat (30) @(posedge ring_clk);
        expect_equal("no frame after a ring reset", ring_rx_frames.size() + ring_rx_bytes.size(), 0);
        ring_rx_frames.delete();
        ring_rx_bytes.delete();
        ring_read(REG_GROUP + 5, value);
        if (value == new_value) begin
          model.write_register(REG_GROUP + 5, new_value);
          pass_check("write crossing at ring reset performed");
        end else if (value == old_value) begin
          pass_check("write crossing at ring reset not performed");
        end else begin
          fail($sformatf("ring reset in a crossing: %04h, neither %04h nor %04h", value, old_value, new_value));
        end
      end

      // rst_n while a ring write crosses or its acknowledge returns: performed once the
      // clk domain leaves reset, with one acknowledge
      foreach (delays[trial]) begin
        bit [15:0] data = 16'(next_random());
        ring_push({2'd0, 6'd0, REG_GROUP + 8'd9, data});
        wait_ring_sent();
        repeat (delays[trial]) @(posedge clk);
        clk_reset(8);
        wait_ring_frame(result);
        expect_equal("ring write acknowledge", result, {2'd2, 6'd0, REG_GROUP + 8'd9, data});
        repeat (40) @(posedge ring_clk);
        expect_equal("one acknowledge for a write across rst_n", ring_rx_frames.size() + ring_rx_bytes.size(), 0);
        model.write_register(REG_GROUP + 9, data);
        check_register(REG_GROUP + 9);
        check_register(REG_KSQ);
        pass_check("ring write across rst_n performed after reset");
      end
    endtask

    // DR-7: table writes to weights, states and fan-in tables between spikes that use them
    task run_table_writes();
      int kinds[8];

      init_tables();
      random_weights(-1000, 1000);
      for (int a = 0; a < 8; a++) begin
        kinds[a] = a % 4;
        write_table(TABLE_FANIN_DIRECTORY, a, fanin_directory(a + 1, kinds[a], 4 * a, 2, 4 * (a % 4)));
      end
      for (int a = 0; a < 8; a++)
        for (int j = 0; j < 2; j++) write_table(TABLE_FANIN_ENTRIES, 4 * a + j, small_entry(kinds[a]));
      wait_quiet();

      for (int k = 0; k < 500; k++) begin
        int op = rand_int(0, 99);
        int e = rand_int(0, engines - 1);
        if (op < 50) begin
          int a = rand_int(0, 7);
          send(spike(0, a + 1, a));
        end else if (op < 65) begin
          bit [63:0] word;
          for (int lane = 0; lane < 4; lane++) word[16 * lane +: 16] = 16'(rand_int(-1000, 1000));
          write_table(TABLE_WEIGHTS + e, rand_int(0, 4), word);
        end else if (op < 80) begin
          write_table(TABLE_STATES + e, rand_int(0, 9), state(rand_int(-1000, 1000), rand_int(-5000, 5000), 32767, 0));
        end else if (op < 85) begin
          int a = rand_int(0, 7);
          write_table(TABLE_FANIN_ENTRIES, 4 * a + rand_int(0, 1), small_entry(kinds[a]));
        end else if (op < 88) begin
          int a = rand_int(0, 7);
          write_table(TABLE_FANIN_DIRECTORY, a, fanin_directory(chance(60) ? a + 1 : a + 100, kinds[a], 4 * a,
                                                               rand_int(0, 2), 4 * (a % 4)));
        end else if (reads_pending == 0) begin
          reads_pending = 1;
          if (chance(70)) send(read_packet(TABLE_STATES + e, rand_int(0, 1), rand_int(0, 9)));
          else send(read_packet(TABLE_WEIGHTS + e, rand_int(0, 1), rand_int(0, 4)));
        end
      end
      wait_quiet();
      check_states();
      for (int e = 0; e < engines; e++)
        for (int a = 0; a < 5; a++) begin
          read_table(TABLE_WEIGHTS + e, 0, a);
          read_table(TABLE_WEIGHTS + e, 1, a);
        end
    endtask

    // entries over weight words 0 to 4 and neurons 0 to 9
    function bit [63:0] small_entry(int kind);
      bit [63:0] entry;
      if (kind < 2) begin
        for (int i = 0; i < 4; i++)
          entry[16 * i +: 16] = item(1, 0, rand_int(0, engines - 1), rand_int(0, 9), rand_int(0, 3));
      end else if (kind == 2) begin
        entry = dense_entry(0, 6'h3f, rand_int(0, 6), rand_int(1, 4), rand_int(0, 3));
      end else begin
        entry = conv_entry(0, 6'h3f, rand_int(0, 9), rand_int(0, 3));
      end
      return entry;
    endfunction

    // DR-12 and the pairing rules of table-write halves
    task run_write_halves();
      longint at;
      bit [15:0] value;

      init_tables();
      for (int e = 0; e < engines; e++)
        for (int a = 0; a < 16; a++) write_table(TABLE_WEIGHTS + e, a, rand64());
      write_table(TABLE_FANIN_ENTRIES, 50, rand64());
      write_table(TABLE_FANIN_DIRECTORY, 0, fanin_directory(1, 3, 51, 1, 0));
      write_table(TABLE_FANIN_ENTRIES, 51, conv_entry(0, 6'h3f, 3, 0));
      wait_quiet();

      // 32-bit tables: half 0 alone writes, half 1 is dropped
      send(make_write(TABLE_FANIN_DIRECTORY, 1'b0, 8'd30, next_random()));
      send(make_write(TABLE_FANIN_DIRECTORY, 1'b1, 8'd30, next_random()));
      send(make_write(TABLE_FANOUT_DIRECTORY, 1'b1, 8'd31, next_random()));

      // a pair, a half 1 alone, a half 0 replaced by a newer one
      send(make_write(TABLE_WEIGHTS, 1'b0, 8'd5, next_random()));
      send(make_write(TABLE_WEIGHTS, 1'b1, 8'd5, next_random()));
      send(make_write(TABLE_WEIGHTS + 1, 1'b1, 8'd6, next_random()));
      send(make_write(TABLE_WEIGHTS, 1'b0, 8'd7, next_random()));
      send(make_write(TABLE_WEIGHTS, 1'b0, 8'd8, next_random()));
      send(make_write(TABLE_WEIGHTS, 1'b1, 8'd8, next_random()));

      // half 1 naming another word or table leaves the pending half in place
      send(make_write(TABLE_WEIGHTS, 1'b0, 8'd9, next_random()));
      send(make_write(TABLE_WEIGHTS, 1'b1, 8'd10, next_random()));
      send(make_write(TABLE_WEIGHTS + 1, 1'b1, 8'd9, next_random()));
      send(make_write(TABLE_WEIGHTS, 1'b1, 8'd9, next_random()));

      // halves pair on the whole address field, not on the word it names
      send(make_write(TABLE_STATES, 1'b0, 8'd6, next_random()));
      send(make_write(TABLE_STATES, 1'b1, 8'd70, next_random()));
      send(make_write(TABLE_STATES, 1'b1, 8'd6, next_random()));
      wait_quiet();
      read_table(TABLE_STATES, 0, 6);
      read_table(TABLE_STATES, 1, 6);

      // spikes, reads and a whole step between the halves do not disturb the pair
      send(make_write(TABLE_FANIN_ENTRIES, 1'b0, 8'd50, next_random()));
      send(spike(0, 1, 0));
      read_table(TABLE_WEIGHTS, 0, 5);
      send(make_tick(2'd0));
      wait_marker(0, at);
      partner_send(make_marker(2'd0));
      send(make_write(TABLE_FANIN_ENTRIES, 1'b1, 8'd50, next_random()));

      // absent tables and packet types a core does not take
      if (engines < 6) begin
        send(make_write(TABLE_WEIGHTS + 4'(engines), 1'b0, 8'd0, next_random()));
        send(make_write(TABLE_STATES + 4'(engines), 1'b1, 8'd0, next_random()));
        read_table(TABLE_STATES + engines, 0, 1);
      end
      send({TYPE_RESPONSE, 61'(rand64())});
      send({TYPE_RESERVED, 61'(rand64())});

      // addresses wrap at each table's depth
      write_table(TABLE_FANOUT_ENTRIES, 200, rand64());
      write_table(TABLE_STATES, 70, state(11, 22, 33, 1));
      wait_quiet();
      for (int a = 5; a < 11; a++) begin
        read_table(TABLE_WEIGHTS, 0, a);
        read_table(TABLE_WEIGHTS, 1, a);
        read_table(TABLE_WEIGHTS + 1, 0, a);
        read_table(TABLE_WEIGHTS + 1, 1, a);
      end
      read_table(TABLE_FANIN_DIRECTORY, 0, 30);
      read_table(TABLE_FANOUT_DIRECTORY, 0, 31);
      read_table(TABLE_FANIN_ENTRIES, 0, 50);
      read_table(TABLE_FANIN_ENTRIES, 1, 50);
      read_table(TABLE_FANOUT_ENTRIES, 0, 72);
      read_table(TABLE_FANOUT_ENTRIES, 1, 200);
      read_table(TABLE_STATES, 0, 6);
      read_table(TABLE_STATES, 1, 70);
      check_registers();

      // rst_n between the halves: the half 1 after reset is dropped and counted
      send(make_write(TABLE_WEIGHTS, 1'b0, 8'd12, next_random()));
      wait_quiet();
      clk_reset(10);
      send(make_write(TABLE_WEIGHTS, 1'b1, 8'd12, next_random()));
      wait_quiet();
      read_table(TABLE_WEIGHTS, 0, 12);
      read_table(TABLE_WEIGHTS, 1, 12);
      ring_read(REG_ERR_HALF, value);
      expect_equal("half 1 after a reset dropped and counted", value, 1);
    endtask

    // DR-13: a rst_n pulse shorter than a clk cycle resets the core
    task run_short_reset();
      real widths[2] = '{0.3, 0.05};
      real offsets[2] = '{0.2, 0.6};

      init_tables();
      random_weights(-300, 300);
      write_table(TABLE_FANIN_DIRECTORY, 0, fanin_directory(1, 3, 0, 1, 0));
      write_table(TABLE_FANIN_ENTRIES, 0, conv_entry(0, 6'h3f, 1, 0));
      wait_quiet();

      for (int trial = 0; trial < 2; trial++) begin
        bit saw_reset = 1'b0;
        ring_write(REG_KSQ, 16'd5);
        ring_write(REG_IN_SHIFT, 16'd2);
        ring_write(REG_GROUP + 4, 16'h0121);
        ring_write(REG_GROUP + 7, 16'h0100);
        for (int k = 0; k < 4; k++) send(spike(host_step, 1, 0));
        for (int k = 0; k < 8; k++) partner_send(make_current(rand_int(0, engines - 1), rand_int(2, 63), rand_int(-99, 99)));
        end_step_tick();
        wait_quiet();
        check_registers();

        // the last ring frame is a write, long enough before the pulse that it must stay undone
        ring_write(REG_GROUP + 6, 16'h0077);
        repeat (12) @(posedge ring_clk);
        @(posedge clk);
        #(period_ns * offsets[trial]);
        begin_clk_reset();
        #(widths[trial]);
        rst_n = 1'b1;
        for (int i = 0; i < 8; i++) begin
          @(posedge clk);
          if (!ev_in_ready && mir_rx_credit == 5'd0) saw_reset = 1'b1;
        end
        end_clk_reset(8);
        if (!saw_reset) fail($sformatf("a %0.2f ns rst_n pulse left ev_in_ready and mir_rx_credit up", widths[trial]));
        else pass_check("short rst_n pulse resets the core");
        wait_quiet();
        check_registers();
        read_table(TABLE_FANIN_DIRECTORY, 0, 0);
        read_table(TABLE_FANIN_ENTRIES, 1, 0);
        for (int e = 0; e < engines; e++) read_table(TABLE_WEIGHTS + e, 0, 0);
        init_tables();
        wait_quiet();
      end
    endtask

    // step protocol: the three step ends, late packets, a marker with work queued, walk writes
    task run_step_protocol();
      longint at;
      longint earlier;
      bit [15:0] value;
      int big_engine = engines - 1;

      init_tables();
      random_templates();
      random_weights(50, 400);
      for (int n = 0; n < 8; n++) begin
        write_table(TABLE_STATES, n, state(0, 0, 100, 0));
        write_table(TABLE_FANOUT_DIRECTORY, n, fanout_directory(rand_int(0, 255), rand_int(0, 127), 2));
      end
      write_table(TABLE_FANIN_DIRECTORY, 0, fanin_directory(1, 3, 0, 1, 0));
      write_table(TABLE_FANIN_ENTRIES, 0, conv_entry(0, 6'h01, 0, 0));
      write_table(TABLE_FANIN_DIRECTORY, 1, fanin_directory(2, 3, 1, 1, 1));
      write_table(TABLE_FANIN_ENTRIES, 1, conv_entry(0, 6'h01, 1, 1));
      write_table(TABLE_FANIN_DIRECTORY, 2, fanin_directory(3, 2, 16, 12, 2));
      for (int j = 0; j < 12; j++)
        write_table(TABLE_FANIN_ENTRIES, 16 + j, dense_entry(0, 1 << big_engine, rand_int(0, 63), 64, rand_int(0, 1023)));
      wait_quiet();

      // 1: a tick of step p
      send(spike(0, 1, 0));
      end_step_tick();
      wait_quiet();
      pass_check("step ended by a tick of p");

      // 2: a spike of p + 1 at the head, then a tick of p + 1 at the head
      send(spike(1, 1, 0));
      send(spike(2, 2, 1));
      wait_marker(1, at);
      partner_send(make_marker(2'd1));
      send(make_tick(2'd3));
      wait_marker(2, at);
      partner_send(make_marker(2'd2));
      wait_marker(3, at);
      partner_send(make_marker(2'd3));
      wait_quiet();
      pass_check("step ended by a spike or tick of p + 1");

      // 3: the partner's marker with no spike of p queued; the own tick that follows is late
      send(spike(0, 1, 0));
      end_step_marker();
      wait_quiet();
      send(make_tick(2'd0));
      wait_quiet();
      pass_check("step ended by the partner's marker");

      // late spikes and ticks are dropped and counted
      send(spike(0, 1, 0));
      send(spike(3, 2, 1));
      send(make_tick(2'd3));
      send(make_tick(2'd0));
      send(spike(1, 2, 1));
      end_step_tick();
      wait_quiet();
      check_registers();

      // the partner's marker while a table write and a spike of p wait behind a long
      // expansion, once for each spike type
      for (int kind = 0; kind < 3; kind++) begin
        int step = host_step;
        send(spike(step, 3, 2));
        write_table(TABLE_WEIGHTS, 0, {4{16'(5000 + kind)}});
        write_table(TABLE_WEIGHTS, 1, {4{16'(5000 + kind)}});
        send(make_spike(3'(kind), 2'(step), 8'd2, 8'd1, 23'(next_random())));
        wait_accepted();
        partner_send(make_marker(2'(step)));
        wait_marker(step, at);
        wait_quiet();
      end
      ring_read(REG_ERR_LATE, value);
      expect_equal("spike behind the partner's marker integrated, not late", value, 2);

      // the partner's marker with only table writes queued behind a long expansion: the step
      // ends at once, and the writes are performed after the sweep; the first two leave the
      // neurons as the sweep would
      begin
        int step = host_step;
        int waited = 0;
        send(spike(step, 3, 2));
        wait_accepted();
        model_hold = 1'b1;
        write_table(TABLE_STATES + 1, 10, state(-5, 0, 32767, 0));
        write_table(TABLE_STATES + 1, 11, state(7, 0, 32767, 0));
        write_table(TABLE_STATES + 1, 12, state(100, 5000, 32767, 0));
        write_table(TABLE_STATES + 1, 13, state(-100, -5000, 32767, 0));
        repeat (20) @(posedge clk);
        partner_send(make_marker(2'(step)));
        while (partner_tx.size() > 0) begin
          @(posedge clk);
          if (++waited > 1000) begin
            fail("partner marker not sent");
            finish_bench();
          end
        end
        foreach (held_packets[i]) model.accept_packet(held_packets[i]);
        held_packets.delete();
        model_hold = 1'b0;
        wait_marker(step, at);
        wait_quiet();
        for (int n = 10; n < 14; n++) begin
          read_table(TABLE_STATES + 1, 0, n);
          read_table(TABLE_STATES + 1, 1, n);
        end
        pass_check("table packets queued at the partner's marker performed after the sweep");
      end

      // fan-out entries rewritten while the walk runs
      for (int n = 0; n < 8; n++) begin
        write_table(TABLE_STATES, n, state(0, 0, -32768, 0));
        write_table(TABLE_FANOUT_DIRECTORY, n, fanout_directory(rand_int(0, 255), 16 * n, 12));
      end
      wait_quiet();
      ev_out_stall = 60;
      end_step_tick();
      earlier = spikes_out;
      while (spikes_out < earlier + 10) @(posedge clk);
      for (int a = 40; a < 100; a += 3) write_table(TABLE_FANOUT_ENTRIES, a, random_template());
      read_table(TABLE_FANOUT_ENTRIES, 0, 90);
      read_table(TABLE_FANOUT_DIRECTORY, 0, 7);
      wait_quiet();
      ev_out_stall = 0;
      pass_check("fan-out table writes during the walk");

      // a few more steps, the step number wrapping
      for (int s = 0; s < 5; s++) begin
        send(spike(host_step, 1, 0));
        if (s % 2 == 0) end_step_tick();
        else end_step_marker();
      end
    endtask

    // random stalls on every port, ring reset and clk reset in mid-traffic
    task program_registers();
      ring_write(REG_KSQ, 16'(rand_int(1, 20)));
      ring_write(REG_IN_SHIFT, 16'd4);
      for (int g = 0; g < 4; g++) begin
        ring_write(REG_GROUP + 4 * g, 16'(g | rand_int(0, 15) << 4 | rand_int(0, 15) << 8));
        ring_write(REG_GROUP + 4 * g + 1, 16'(rand_int(-500, 500)));
        ring_write(REG_GROUP + 4 * g + 2, 16'(rand_int(0, 1000)));
        ring_write(REG_GROUP + 4 * g + 3, 16'(rand_int(-200, 400)));
      end
    endtask

    task random_states();
      for (int e = 0; e < engines; e++)
        for (int n = 0; n < 64; n++)
          write_table(TABLE_STATES + e, n, state(rand_int(-2000, 2000), 0, rand_int(0, 3000), rand_int(0, 3)));
    endtask

    task run_resets_stalls();
      int tags[24];

      ev_gap = 30;
      ev_out_stall = 40;
      ring_gap = 30;
      ring_stall = 40;
      partner_gap = 30;
      partner_take_stall = 40;

      program_registers();
      random_states();
      for (int n = 0; n < 256 && n < 64 * engines; n++)
        write_table(TABLE_FANOUT_DIRECTORY, n, fanout_directory(rand_int(0, 255), rand_int(0, 127), rand_int(0, 2)));
      random_templates();
      random_weights(-800, 800);
      for (int a = 0; a < 24; a++) begin
        int kind = rand_int(0, 3);
        int count = rand_int(1, 3);
        tags[a] = rand_int(0, 255);
        write_table(TABLE_FANIN_DIRECTORY, 11 * a, fanin_directory(tags[a], kind, 8 * a, count, rand_int(0, 127)));
        for (int j = 0; j < count; j++) begin
          bit [63:0] entry;
          if (kind < 2) entry = random_sparse_entry(kind, 20);
          else if (kind == 2) entry = dense_entry(chance(20), rand_int(0, 63), rand_int(0, 63), rand_int(1, 12),
                                                  rand_int(0, 1023));
          else entry = conv_entry(chance(20), rand_int(0, 63), rand_int(0, 63), rand_int(0, 63));
          write_table(TABLE_FANIN_ENTRIES, 8 * a + j, entry);
        end
      end
      wait_quiet();

      for (int s = 0; s < 8; s++) begin
        int step = host_step;
        bit quiet_traffic = (s == 5);

        // packets of the step; received words and state accesses keep to separate neurons
        for (int k = 0; k < 60; k++) begin
          int r = rand_int(0, 99);
          int e = rand_int(0, engines - 1);
          int a = rand_int(0, 23);
          if (r < 60 || (quiet_traffic && r < 90)) send(spike(step, tags[a], 11 * a));
          else if (r < 66 && !quiet_traffic) send(spike(step + rand_int(2, 3), tags[a], 11 * a));
          else if (r < 72 && !quiet_traffic) write_table(TABLE_WEIGHTS + e, rand_int(0, 255), rand64());
          else if (r < 80 && !quiet_traffic)
            write_table(TABLE_STATES + e, rand_int(32, 63), state(rand_int(-2000, 2000), 0, rand_int(0, 3000), rand_int(0, 3)));
          else if (r < 88 && reads_pending == 0 && !quiet_traffic) begin
            reads_pending = 1;
            send(read_packet(chance(50) ? TABLE_STATES + e : TABLE_WEIGHTS + e, rand_int(0, 1), rand_int(32, 63)));
          end else send(make_tick(2'(step + 2)));
        end
        for (int k = 0; k < 40; k++)
          partner_send(make_current(rand_int(0, engines - 1), rand_int(0, 31), rand_int(-500, 500)));

        // ring reset alone in mid-traffic: registers kept, ring usable at once
        if (s == 2) begin
          repeat (rand_int(5, 40)) @(posedge clk);
          ring_reset(3);
          check_register(REG_KSQ);
          check_register(REG_GROUP + 5);
          pass_check("ring reset in mid-traffic keeps registers");
        end

        // clk reset alone in mid-traffic: tables kept, registers and counts cleared
        if (s == 5) begin
          repeat (rand_int(20, 120)) @(posedge clk);
          clk_reset_assert();
          write_table(TABLE_FANIN_DIRECTORY, 0, fanin_directory(tags[0], 0, 0, 0, 0));
          clk_reset_release(6);
          check_register(REG_KSQ);
          wait_quiet();
          check_registers();
          for (int a = 1; a < 4; a++) read_table(TABLE_FANIN_DIRECTORY, 0, 11 * a);
          read_table(TABLE_FANIN_DIRECTORY, 0, 0);
          for (int e = 0; e < engines; e++) read_table(TABLE_WEIGHTS + e, 1, 17);
          read_table(TABLE_FANOUT_ENTRIES, 1, 5);
          pass_check("clk reset in mid-traffic keeps tables");
          program_registers();
          random_states();
          wait_quiet();
          continue;
        end

        if (s % 2 == 0) begin
          end_step_tick();
        end else begin
          wait_quiet();
          end_step_marker();
        end
      end
      ev_gap = 0;
      ev_out_stall = 0;
      ring_gap = 0;
      ring_stall = 0;
      partner_gap = 0;
      partner_take_stall = 0;
      wait_quiet();
      check_states();
    endtask
  endclass

  core_bench bench = new;

  //--------------------------------------------------------------------------
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    trace_mirror = $test$plusargs("trace_mirror");
    trace_ring = $test$plusargs("trace_ring");
    results.test_name = test_name;
    results.prng = 32'h9e37_79b9 ^ (seed * 32'h0001_0003);
    void'(next_random());
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0d us", watchdog_us));
        finish_bench();
      end
    join_none
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    bench.power_up();
    bench.probe_engines();
    case (test_name)
      "workload": bench.run_workload();
      "fanin": bench.run_fanin();
      "neuron_models": bench.run_neuron_models();
      "forwarding": bench.run_forwarding();
      "table_reads": bench.run_table_reads();
      "mirror_credits": bench.run_mirror_credits();
      "ring_resets": bench.run_ring_resets();
      "table_writes": bench.run_table_writes();
      "write_halves": bench.run_write_halves();
      "short_reset": bench.run_short_reset();
      "step_protocol": bench.run_step_protocol();
      "resets_stalls": bench.run_resets_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench.final_checks();
    finish_bench();
  end

endmodule
