// Issue stage
//
// An entry word is decoded into the candidate register, as up to four items
// (types 0 and 1) or as rounds of one item per masked engine (types 2 and 3).
// Each engine takes one item a cycle: a received mirror word first, then a
// table access, then the candidate's items. At most one partner-bound item
// goes per cycle, and only with a free credit.

module ncc_issue #(
    parameter NUM_ENGINES = 4
) (
    input                          clk,
    input                          rst_n,

    // entry words from the fan-in
    input                          entry_valid,
    input  [63:0]                  entry_data,
    input  [1:0]                   entry_type,
    input  [9:0]                   entry_base,
    output                         entry_take,
    output                         candidate_valid,

    // received mirror word
    input                          rx_valid,
    input  [2:0]                   rx_engine,
    input  [5:0]                   rx_neuron,
    input  [21:0]                  rx_current,

    // table access to an engine
    input                          table_req,
    input  [2:0]                   table_kind,
    input  [2:0]                   table_engine,
    input  [7:0]                   table_addr,
    output                         table_grant,

    // fire sweep
    input                          sweep_issue,
    input  [5:0]                   sweep_neuron,

    // mirror credit
    input                          credit_ok,
    output                         credit_take,

    // issue to the engines
    output [NUM_ENGINES-1:0]       issue_valid,
    output [3*NUM_ENGINES-1:0]     issue_kind,
    output [6*NUM_ENGINES-1:0]     issue_neuron,
    output [10*NUM_ENGINES-1:0]    issue_waddr,
    output [21:0]                  issue_current
);

    localparam N = NUM_ENGINES;
    localparam [3:0] ENGINES = NUM_ENGINES[3:0];

    localparam KIND_LOCAL = 3'd0;
    localparam KIND_RX = 3'd1;
    localparam KIND_PARTNER = 3'd2;
    localparam KIND_SWEEP = 3'd3;

    genvar i;
    genvar j;
    genvar e;

    // entry decode
    wire        item_type = ~entry_type[1];
    wire [3:0]  new_pending;
    wire [3:0]  new_partner;
    wire [11:0] new_engine;
    wire [23:0] new_neuron;
    wire [39:0] new_waddr;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_decode
            wire [15:0] item = entry_data[16*i +: 16];
            wire [9:0]  item_waddr = entry_base + {5'd0, item[4:0]};
            assign new_pending[i] = item[15] & ({1'b0, item[13:11]} < ENGINES);
            assign new_partner[i] = item[14];
            assign new_engine[3*i +: 3] = item[13:11];
            assign new_neuron[6*i +: 6] = item[10:5];
            assign new_waddr[10*i +: 10] = entry_type[0] ? item_waddr : entry_base;
        end
    endgenerate

    // items sharing an engine, for the issue order
    wire [5:0] new_same;
    assign new_same[0] = (new_engine[5:3] == new_engine[2:0]);
    assign new_same[1] = (new_engine[8:6] == new_engine[2:0]);
    assign new_same[2] = (new_engine[8:6] == new_engine[5:3]);
    assign new_same[3] = (new_engine[11:9] == new_engine[2:0]);
    assign new_same[4] = (new_engine[11:9] == new_engine[5:3]);
    assign new_same[5] = (new_engine[11:9] == new_engine[8:6]);

    wire [5:0]  round_mask = entry_data[61:56];
    wire [N-1:0] new_mask = round_mask[N-1:0];
    wire [5:0]  new_more = entry_type[0] ? 6'd0 : entry_data[49:44];
    wire        new_work = item_type ? |new_pending : |new_mask;

    // candidate register
    reg          cand_valid;
    reg          cand_items;
    reg  [3:0]   cand_pending;
    reg  [3:0]   cand_partner;
    reg  [11:0]  cand_engine;
    reg  [23:0]  cand_neuron;
    reg  [39:0]  cand_waddr;
    reg  [5:0]   cand_same;
    reg  [N-1:0] cand_mask;
    reg  [N-1:0] cand_round;
    reg          cand_round_partner;
    reg  [5:0]   cand_round_neuron;
    reg  [9:0]   cand_round_waddr;
    reg  [5:0]   cand_more;

    // slots taken by received words
    wire [N-1:0] rx_slot;
    generate
        for (e = 0; e < N; e = e + 1) begin : g_rx_slot
            assign rx_slot[e] = rx_valid & (rx_engine == e);
        end
    endgenerate

    // item grants
    wire [3:0] item_ready;
    wire [3:0] item_grant;
    wire [3:0] item_partner_ahead;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_item
            wire [2:0] engine = cand_engine[3*i +: 3];
            wire       engine_rx = rx_valid & (rx_engine == engine);
            wire       blocked;
            if (i == 0) begin : g_first
                assign blocked = 1'b0;
                assign item_partner_ahead[i] = 1'b0;
            end else begin : g_later
                wire [i-1:0] ahead_same;
                wire [i-1:0] ahead_partner;
                for (j = 0; j < i; j = j + 1) begin : g_ahead
                    assign ahead_same[j] = cand_same[(i * (i - 1)) / 2 + j] & cand_pending[j];
                    assign ahead_partner[j] = item_ready[j] & cand_partner[j];
                end
                assign blocked = |ahead_same;
                assign item_partner_ahead[i] = |ahead_partner;
            end
            assign item_ready[i] = cand_valid & cand_items & cand_pending[i] & ~blocked & ~engine_rx;
            assign item_grant[i] = item_ready[i] & (~cand_partner[i] | (credit_ok & ~item_partner_ahead[i]));
        end
    endgenerate

    // round grants
    wire [N-1:0] round_ready = {N{cand_valid & ~cand_items}} & cand_mask & ~rx_slot;
    wire [N-1:0] round_grant;
    wire [N-1:0] round_ahead;

    generate
        for (e = 0; e < N; e = e + 1) begin : g_round
            if (e == 0) begin : g_first
                assign round_ahead[e] = 1'b0;
            end else begin : g_later
                assign round_ahead[e] = |round_ready[e-1:0];
            end
            assign round_grant[e] = round_ready[e] & (~cand_round_partner | (credit_ok & ~round_ahead[e]));
        end
    endgenerate

    assign credit_take = (|(item_grant & cand_partner)) | (cand_round_partner & (|round_grant));

    // candidate drains this cycle
    wire [3:0]   pending_left = cand_pending & ~item_grant;
    wire [N-1:0] mask_left = cand_mask & ~round_grant;
    wire         round_over = (mask_left == {N{1'b0}});
    wire         last_round = (cand_more == 6'd0);
    wire         drains = cand_items ? (pending_left == 4'd0) : (round_over & last_round);
    wire         cand_free = ~cand_valid | drains;

    assign entry_take = cand_free & entry_valid;
    assign candidate_valid = cand_valid;

    // round address
    // Every sum is formed before the entry type and the grants are known. The
    // choice between the first and the following address follows from the
    // candidate's mode alone, because a candidate with rounds left cannot
    // drain, and the grants only enable the register. In item mode the
    // register is free, so it may load either sum there.
    wire [9:0] round_entry = entry_base + entry_data[43:34];
    wire [9:0] round_channel = entry_base + {4'd0, entry_data[49:44]};
    wire [9:0] round_first = entry_type[0] ? round_channel : round_entry;
    wire [9:0] round_following = cand_round_waddr + 10'd1;
    wire       round_stepping = cand_valid & ~cand_items & ~last_round;
    wire       round_load = entry_take | (cand_valid & round_over & ~last_round);

    always @(posedge clk) begin
        if (round_load)
            cand_round_waddr <= round_stepping ? round_following : round_first;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cand_valid <= 1'b0;
        else if (entry_take)
            cand_valid <= new_work;
        else if (drains)
            cand_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (entry_take) begin
            cand_items <= item_type;
            cand_pending <= new_pending;
            cand_partner <= new_partner;
            cand_engine <= new_engine;
            cand_neuron <= new_neuron;
            cand_waddr <= new_waddr;
            cand_same <= new_same;
            cand_mask <= new_mask;
            cand_round <= new_mask;
            cand_round_partner <= entry_data[63];
            cand_round_neuron <= entry_data[55:50];
            cand_more <= new_more;
        end else if (cand_valid) begin
            cand_pending <= pending_left;
            if (round_over && !last_round) begin
                cand_mask <= cand_round;
                cand_more <= cand_more - 6'd1;
                cand_round_neuron <= cand_round_neuron + 6'd1;
            end else begin
                cand_mask <= mask_left;
            end
        end
    end

    // table access, only while the candidate register is empty
    wire table_rx = rx_valid & (rx_engine == table_engine);
    assign table_grant = table_req & ~table_rx & ~sweep_issue;

    // engine issue
    generate
        for (e = 0; e < N; e = e + 1) begin : g_engine
            wire [3:0] hit;
            for (i = 0; i < 4; i = i + 1) begin : g_hit
                assign hit[i] = item_grant[i] & (cand_engine[3*i +: 3] == e);
            end

            wire       item_any = |hit;
            wire       item_partner = |(hit & cand_partner);
            wire [5:0] item_neuron = ({6{hit[0]}} & cand_neuron[5:0])
                                   | ({6{hit[1]}} & cand_neuron[11:6])
                                   | ({6{hit[2]}} & cand_neuron[17:12])
                                   | ({6{hit[3]}} & cand_neuron[23:18]);
            wire [9:0] item_waddr = ({10{hit[0]}} & cand_waddr[9:0])
                                  | ({10{hit[1]}} & cand_waddr[19:10])
                                  | ({10{hit[2]}} & cand_waddr[29:20])
                                  | ({10{hit[3]}} & cand_waddr[39:30]);

            wire       local_grant = cand_items ? item_any : round_grant[e];
            wire       local_partner = cand_items ? item_partner : cand_round_partner;
            wire [5:0] local_neuron = cand_items ? item_neuron : cand_round_neuron;
            wire [9:0] local_waddr = cand_items ? item_waddr : cand_round_waddr;
            wire       table_here = table_grant & (table_engine == e);

            reg  [2:0] kind;
            reg  [5:0] neuron;
            reg  [9:0] waddr;

            always @(*) begin
                kind = local_partner ? KIND_PARTNER : KIND_LOCAL;
                neuron = local_neuron;
                waddr = local_waddr;
                if (sweep_issue) begin
                    kind = KIND_SWEEP;
                    neuron = sweep_neuron;
                end else if (rx_slot[e]) begin
                    kind = KIND_RX;
                    neuron = rx_neuron;
                end else if (table_here) begin
                    kind = table_kind;
                    neuron = table_addr[5:0];
                    waddr = {table_addr, 2'b00};
                end
            end

            assign issue_valid[e] = sweep_issue | rx_slot[e] | table_here | local_grant;
            assign issue_kind[3*e +: 3] = kind;
            assign issue_neuron[6*e +: 6] = neuron;
            assign issue_waddr[10*e +: 10] = waddr;
        end
    endgenerate

    assign issue_current = rx_current;

endmodule
