// Neuron core: hardened partition of the cluster
//
// Packets from the distributor pass the input queue, the fan-in and the issue
// stage into NUM_ENGINES neuron engines. The scheduler runs the steps, the
// mirror link trades partial currents with the partner core, and the fan-out
// turns fired neurons into packets. Tables load in-band through the table
// port, registers through the ring node.

module ncc_core #(
    parameter NUM_ENGINES = 4
) (
    input         clk,
    input         rst_n,

    input         ev_in_valid,
    input  [63:0] ev_in_data,
    output        ev_in_ready,

    output        ev_out_valid,
    output [63:0] ev_out_data,
    input         ev_out_ready,

    output        mir_tx_valid,
    output [31:0] mir_tx_data,
    input  [4:0]  mir_tx_credit,

    input         mir_rx_valid,
    input  [31:0] mir_rx_data,
    output [4:0]  mir_rx_credit,

    input         ring_clk,
    input         ring_rst_n,
    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    output        ring_in_ready,
    output        ring_out_valid,
    output [7:0]  ring_out_data,
    input         ring_out_ready,

    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    localparam N = NUM_ENGINES;

    // resets
    wire core_rst_n;
    wire ring_core_rst_n;

    ncc_reset_sync u_reset_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .rst_n  (core_rst_n)
    );

    ncc_reset_sync u_ring_reset_sync (
        .clk    (ring_clk),
        .arst_n (ring_rst_n),
        .rst_n  (ring_core_rst_n)
    );

    // settings
    wire [6:0]  ksq;
    wire [3:0]  in_shift;
    wire [7:0]  group_model;
    wire [15:0] group_leak;
    wire [15:0] group_th_leak;
    wire [63:0] group_vreset;
    wire [63:0] group_th_base;
    wire [63:0] group_th_inc;

    // input queue
    wire        pop;
    wire        head_valid;
    wire [63:0] head_data;
    wire        step_spike;
    wire        inq_empty;
    wire        accepted;
    wire [1:0]  step;

    ncc_core_inq u_inq (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .ev_in_valid (ev_in_valid),
        .ev_in_data  (ev_in_data),
        .ev_in_ready (ev_in_ready),
        .step        (step),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .step_spike  (step_spike),
        .empty       (inq_empty),
        .accepted    (accepted)
    );

    // scheduler
    wire        fanin_ready;
    wire        fanin_empty;
    wire        candidate_valid;
    wire        table_idle;
    wire [N-1:0] partner_busy;
    wire [N-1:0] engine_busy;
    wire        spike_start;
    wire        table_start;
    wire        marker_seen;
    wire        credit_ok;
    wire        marker_send;
    wire        walk_done;
    wire        sweep_issue;
    wire [5:0]  sweep_neuron;
    wire        sweep_end;
    wire        sweeping;
    wire        drop_late;
    wire        drop_tick;
    wire        sched_other;

    wire fanin_idle = fanin_empty & ~candidate_valid;

    ncc_sched u_sched (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .step_spike   (step_spike),
        .pop          (pop),
        .fanin_ready  (fanin_ready),
        .fanin_idle   (fanin_idle),
        .table_idle   (table_idle),
        .partner_busy (|partner_busy),
        .engines_busy (|engine_busy),
        .spike_start  (spike_start),
        .table_start  (table_start),
        .marker_seen  (marker_seen),
        .credit_ok    (credit_ok),
        .marker_send  (marker_send),
        .walk_done    (walk_done),
        .sweep_issue  (sweep_issue),
        .sweep_neuron (sweep_neuron),
        .sweep_end    (sweep_end),
        .step         (step),
        .sweeping     (sweeping),
        .drop_late    (drop_late),
        .drop_tick    (drop_tick),
        .drop_other   (sched_other)
    );

    // table port
    wire        fanin_req;
    wire        fanout_req;
    wire        access_write;
    wire        access_select;
    wire [7:0]  access_addr;
    wire [63:0] access_wdata;
    wire [31:0] fanin_dir_rdata;
    wire [63:0] fanin_entry_rdata;
    wire [31:0] fanout_dir_rdata;
    wire [63:0] fanout_entry_rdata;
    wire        engine_req;
    wire [2:0]  engine_kind;
    wire [2:0]  engine_index;
    wire        engine_grant;
    wire        engine_half;
    wire [N-1:0] read_valid;
    wire [32*N-1:0] read_data;
    wire        response_valid;
    wire [63:0] response_data;
    wire        response_taken;
    wire        response_sending;
    wire        drop_half;
    wire        drop_read;
    wire        table_other;

    reg  [31:0] engine_read_data;
    integer     r;
    always @(*) begin
        engine_read_data = 32'd0;
        for (r = 0; r < N; r = r + 1) begin
            engine_read_data = engine_read_data | (read_data[32*r +: 32] & {32{read_valid[r]}});
        end
    end

    ncc_table_port #(
        .NUM_ENGINES (N)
    ) u_table_port (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .start              (table_start),
        .packet             (head_data),
        .fanin_idle         (fanin_idle),
        .fanin_req          (fanin_req),
        .fanout_req         (fanout_req),
        .access_write       (access_write),
        .access_select      (access_select),
        .access_addr        (access_addr),
        .access_wdata       (access_wdata),
        .fanin_dir_rdata    (fanin_dir_rdata),
        .fanin_entry_rdata  (fanin_entry_rdata),
        .fanout_dir_rdata   (fanout_dir_rdata),
        .fanout_entry_rdata (fanout_entry_rdata),
        .engine_req         (engine_req),
        .engine_kind        (engine_kind),
        .engine_index       (engine_index),
        .engine_grant       (engine_grant),
        .engine_half        (engine_half),
        .engine_read_valid  (|read_valid),
        .engine_read_data   (engine_read_data),
        .response_valid     (response_valid),
        .response_data      (response_data),
        .response_taken     (response_taken),
        .response_sending   (response_sending),
        .idle               (table_idle),
        .drop_half          (drop_half),
        .drop_read          (drop_read),
        .drop_other         (table_other)
    );

    // fan-in
    wire        entry_valid;
    wire [63:0] entry_data;
    wire [1:0]  entry_type;
    wire [9:0]  entry_base;
    wire        entry_take;
    wire        tag_miss;

    ncc_fanin u_fanin (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .ksq             (ksq),
        .spike_start     (spike_start),
        .spike_axon      (head_data[30:23]),
        .spike_tag       (head_data[38:31]),
        .ready           (fanin_ready),
        .tag_miss        (tag_miss),
        .entry_valid     (entry_valid),
        .entry_data      (entry_data),
        .entry_type      (entry_type),
        .entry_base      (entry_base),
        .entry_take      (entry_take),
        .candidate_valid (candidate_valid),
        .table_req       (fanin_req),
        .table_write     (access_write),
        .table_select    (access_select),
        .table_addr      (access_addr),
        .table_wdata     (access_wdata),
        .dir_rdata       (fanin_dir_rdata),
        .entry_rdata     (fanin_entry_rdata),
        .idle            (fanin_empty)
    );

    // mirror receiver
    wire        rx_valid;
    wire [2:0]  rx_engine;
    wire [5:0]  rx_neuron;
    wire [21:0] rx_current;
    wire        rx_empty;

    ncc_mirror_rx u_mirror_rx (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .mir_rx_valid  (mir_rx_valid),
        .mir_rx_data   (mir_rx_data),
        .mir_rx_credit (mir_rx_credit),
        .word_valid    (rx_valid),
        .word_engine   (rx_engine),
        .word_neuron   (rx_neuron),
        .word_current  (rx_current),
        .release_hold  (sweep_end),
        .marker_seen   (marker_seen),
        .empty         (rx_empty)
    );

    // issue
    wire         credit_take;
    wire [N-1:0] issue_valid;
    wire [3*N-1:0] issue_kind;
    wire [6*N-1:0] issue_neuron;
    wire [10*N-1:0] issue_waddr;
    wire [21:0]  issue_current;

    ncc_issue #(
        .NUM_ENGINES (N)
    ) u_issue (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .entry_valid     (entry_valid),
        .entry_data      (entry_data),
        .entry_type      (entry_type),
        .entry_base      (entry_base),
        .entry_take      (entry_take),
        .candidate_valid (candidate_valid),
        .rx_valid        (rx_valid),
        .rx_engine       (rx_engine),
        .rx_neuron       (rx_neuron),
        .rx_current      (rx_current),
        .table_req       (engine_req),
        .table_kind      (engine_kind),
        .table_engine    (engine_index),
        .table_addr      (access_addr),
        .table_grant     (engine_grant),
        .sweep_issue     (sweep_issue),
        .sweep_neuron    (sweep_neuron),
        .credit_ok       (credit_ok),
        .credit_take     (credit_take),
        .issue_valid     (issue_valid),
        .issue_kind      (issue_kind),
        .issue_neuron    (issue_neuron),
        .issue_waddr     (issue_waddr),
        .issue_current   (issue_current)
    );

    // engines
    wire [N-1:0]    partner_valid;
    wire [32*N-1:0] partner_word;
    wire [N-1:0]    fire_valid;
    wire [6*N-1:0]  fire_neuron;
    wire [N-1:0]    accumulate_clamp;
    wire [N-1:0]    sweep_clamp;

    genvar e;
    generate
        for (e = 0; e < N; e = e + 1) begin : g_engine
            ncc_engine #(
                .ENGINE (e)
            ) u_engine (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .issue_valid   (issue_valid[e]),
                .issue_kind    (issue_kind[3*e +: 3]),
                .issue_neuron  (issue_neuron[6*e +: 6]),
                .issue_waddr   (issue_waddr[10*e +: 10]),
                .issue_current (issue_current),
                .table_data    (access_wdata),
                .table_half    (engine_half),
                .in_shift      (in_shift),
                .group_model   (group_model),
                .group_leak    (group_leak),
                .group_th_leak (group_th_leak),
                .group_vreset  (group_vreset),
                .group_th_base (group_th_base),
                .group_th_inc  (group_th_inc),
                .partner_valid (partner_valid[e]),
                .partner_word  (partner_word[32*e +: 32]),
                .read_valid    (read_valid[e]),
                .read_data     (read_data[32*e +: 32]),
                .fire_valid    (fire_valid[e]),
                .fire_neuron   (fire_neuron[6*e +: 6]),
                .partner_busy  (partner_busy[e]),
                .busy          (engine_busy[e]),
                .accumulate_clamp (accumulate_clamp[e]),
                .sweep_clamp   (sweep_clamp[e])
            );
        end
    endgenerate

    // mirror sender
    reg [31:0] tx_word;
    integer    t;
    always @(*) begin
        tx_word = 32'd0;
        for (t = 0; t < N; t = t + 1) begin
            tx_word = tx_word | (partner_word[32*t +: 32] & {32{partner_valid[t]}});
        end
    end

    wire tx_settled;

    ncc_mirror_tx u_mirror_tx (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .mir_tx_credit (mir_tx_credit),
        .mir_tx_valid  (mir_tx_valid),
        .mir_tx_data   (mir_tx_data),
        .reserve       (credit_take),
        .word_valid    (|partner_valid),
        .word          (tx_word),
        .marker_send   (marker_send),
        .marker_step   (step),
        .credit_ok     (credit_ok),
        .settled       (tx_settled)
    );

    // fan-out
    wire out_empty;
    wire sent;

    ncc_fanout #(
        .NUM_ENGINES (N)
    ) u_fanout (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .fire_valid       (fire_valid),
        .fire_neuron      (fire_neuron),
        .walk_start       (sweep_end),
        .walk_phase       (step + 2'd1),
        .walk_done        (walk_done),
        .table_req        (fanout_req),
        .table_write      (access_write),
        .table_select     (access_select),
        .table_addr       (access_addr),
        .table_wdata      (access_wdata),
        .dir_rdata        (fanout_dir_rdata),
        .entry_rdata      (fanout_entry_rdata),
        .response_valid   (response_valid),
        .response_data    (response_data),
        .response_taken   (response_taken),
        .response_sending (response_sending),
        .ev_out_valid     (ev_out_valid),
        .ev_out_data      (ev_out_data),
        .ev_out_ready     (ev_out_ready),
        .sent             (sent),
        .empty            (out_empty)
    );

    // registers and ring node
    wire        reg_req;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [15:0] reg_wdata;
    wire [15:0] reg_rdata;

    wire idle = inq_empty & fanin_idle & table_idle & ~(|engine_busy) & rx_empty & tx_settled
              & walk_done & out_empty & ~response_valid & ~sweeping;

    ncc_core_regs #(
        .NUM_ENGINES (N)
    ) u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .idle           (idle),
        .walk_done      (walk_done),
        .step           (step),
        .sweeping       (sweeping),
        .count_sweep    (sweep_end),
        .count_in       (accepted),
        .count_out      (sent),
        .count_late     (drop_late),
        .count_tick     (drop_tick),
        .count_half     (drop_half),
        .count_read     (drop_read),
        .count_other    (sched_other | table_other),
        .count_tag_miss (tag_miss),
        .clamp_accumulate (accumulate_clamp),
        .clamp_sweep    (sweep_clamp),
        .ksq            (ksq),
        .in_shift       (in_shift),
        .group_model    (group_model),
        .group_leak     (group_leak),
        .group_th_leak  (group_th_leak),
        .group_vreset   (group_vreset),
        .group_th_base  (group_th_base),
        .group_th_inc   (group_th_inc)
    );

    ncc_ring_node u_ring_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_core_rst_n),
        .in_valid   (ring_in_valid),
        .in_data    (ring_in_data),
        .in_ready   (ring_in_ready),
        .out_valid  (ring_out_valid),
        .out_data   (ring_out_data),
        .out_ready  (ring_out_ready),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata)
    );

    // Scan is inserted after synthesis.
    assign scan_out = 8'd0;

endmodule
