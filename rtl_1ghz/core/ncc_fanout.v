// Fan-out: fired-neuron bitmap, directory and entry walk, output queue
//
// The walk scans the bitmap one 64-bit segment at a time, reads the lowest
// fired neuron's directory word and then its entries, one a cycle, and turns
// each template into a packet of the next step. Table accesses take the SRAM
// ports ahead of the walk. The read response register goes ahead of the output
// queue at ev_out.

module ncc_fanout #(
    parameter NUM_ENGINES = 4
) (
    input                      clk,
    input                      rst_n,

    // fired neurons
    input  [NUM_ENGINES-1:0]   fire_valid,
    input  [6*NUM_ENGINES-1:0] fire_neuron,

    // walk control
    input                      walk_start,
    input  [1:0]               walk_phase,
    output                     walk_done,

    // table access
    input                      table_req,
    input                      table_write,
    input                      table_select,
    input  [7:0]               table_addr,
    input  [63:0]              table_wdata,
    output [31:0]              dir_rdata,
    output [63:0]              entry_rdata,

    // read response
    input                      response_valid,
    input  [63:0]              response_data,
    output                     response_taken,
    output                     response_sending,

    // output port
    output                     ev_out_valid,
    output [63:0]              ev_out_data,
    input                      ev_out_ready,
    output                     sent,
    output                     empty
);

    localparam MAPPED = (NUM_ENGINES < 4) ? NUM_ENGINES : 4;

    reg  [255:0] fired;
    reg          walking;
    reg  [1:0]   phase;
    reg  [1:0]   segment;
    reg          scanned;

    // directory read in flight, next neuron, current neuron
    reg          dir_pending;
    reg          next_valid;
    reg  [7:0]   next_axon;
    reg  [6:0]   next_addr;
    reg  [7:0]   next_left;
    reg          desc_valid;
    reg  [7:0]   desc_axon;
    reg  [6:0]   desc_addr;
    reg  [7:0]   desc_left;

    // entry read in flight
    reg          entry_pending;
    reg  [7:0]   entry_axon;

    // output queue and port register
    reg  [2:0]   queue_count;
    reg  [63:0]  queue [0:3];
    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    reg          out_valid;
    reg          out_response;
    reg  [63:0]  out_data;

    // bitmap scan
    wire [63:0] segment_bits = fired[64*segment +: 64];
    wire        segment_empty = (segment_bits == 64'd0);

    reg  [5:0]  first;
    integer     k;
    always @(*) begin
        first = 6'd0;
        for (k = 63; k >= 0; k = k - 1) begin
            if (segment_bits[k])
                first = k[5:0];
        end
    end

    wire scan_slot = walking & ~scanned & ~table_req & ~dir_pending & ~next_valid;
    wire pick = scan_slot & ~segment_empty;
    wire [7:0] pick_neuron = {segment, first};

    // entry reads
    wire [2:0] queue_held = queue_count + {2'b00, entry_pending};
    wire       fetch = desc_valid & ~table_req & (queue_held <= 3'd3);
    wire       desc_free = ~desc_valid | (fetch & (desc_left == 8'd1));

    // directory data
    wire [7:0] dir_count = dir_rdata[16:9];
    wire       dir_load = dir_pending & (dir_count != 8'd0);

    // directory SRAM
    wire       dir_table = table_req & ~table_select;
    wire       dir_ce = rst_n & (pick | dir_table);
    wire       dir_we = rst_n & dir_table & table_write;
    wire [7:0] dir_addr = table_req ? table_addr : pick_neuron;

    ncc_sram_256x32 u_dir (
        .clk   (clk),
        .ce    (dir_ce),
        .we    (dir_we),
        .addr  (dir_addr),
        .wdata (table_wdata[31:0]),
        .rdata (dir_rdata)
    );

    // entry SRAM
    wire       entry_table = table_req & table_select;
    wire       entry_ce = rst_n & (fetch | entry_table);
    wire       entry_we = rst_n & entry_table & table_write;
    wire [6:0] entry_addr = table_req ? table_addr[6:0] : desc_addr;

    ncc_sram_128x64 u_entry (
        .clk   (clk),
        .ce    (entry_ce),
        .we    (entry_we),
        .addr  (entry_addr),
        .wdata (table_wdata),
        .rdata (entry_rdata)
    );

    // bitmap
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_segment
            wire [63:0] set_bits;
            wire [63:0] clear_bits = (pick && segment == e) ? (64'd1 << first) : 64'd0;
            if (e < MAPPED) begin : g_mapped
                assign set_bits = fire_valid[e] ? (64'd1 << fire_neuron[6*e +: 6]) : 64'd0;
            end else begin : g_unmapped
                assign set_bits = 64'd0;
            end
            always @(posedge clk) begin
                if (!rst_n)
                    fired[64*e +: 64] <= 64'd0;
                else
                    fired[64*e +: 64] <= (fired[64*e +: 64] & ~clear_bits) | set_bits;
            end
        end
    endgenerate

    // walk control
    wire walk_end = walking & scanned & ~dir_pending & ~next_valid & ~desc_valid & ~entry_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            walking <= 1'b0;
            scanned <= 1'b0;
            segment <= 2'd0;
        end else if (walk_start) begin
            walking <= 1'b1;
            scanned <= 1'b0;
            segment <= 2'd0;
        end else begin
            if (walk_end)
                walking <= 1'b0;
            if (scan_slot && segment_empty) begin
                if (segment == 2'd3)
                    scanned <= 1'b1;
                else
                    segment <= segment + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (walk_start)
            phase <= walk_phase;
    end

    assign walk_done = ~walking;

    // neuron descriptors
    always @(posedge clk) begin
        if (!rst_n) begin
            dir_pending <= 1'b0;
            next_valid <= 1'b0;
            desc_valid <= 1'b0;
        end else begin
            dir_pending <= pick;
            if (desc_free) begin
                desc_valid <= next_valid | dir_load;
                next_valid <= 1'b0;
            end else if (dir_load) begin
                next_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (dir_load && !desc_free) begin
            next_axon <= dir_rdata[31:24];
            next_addr <= dir_rdata[23:17];
            next_left <= dir_count;
        end
        if (desc_free) begin
            if (next_valid) begin
                desc_axon <= next_axon;
                desc_addr <= next_addr;
                desc_left <= next_left;
            end else begin
                desc_axon <= dir_rdata[31:24];
                desc_addr <= dir_rdata[23:17];
                desc_left <= dir_count;
            end
        end else if (fetch) begin
            desc_addr <= desc_addr + 7'd1;
            desc_left <= desc_left - 8'd1;
        end
    end

    // packet build
    always @(posedge clk) begin
        if (!rst_n)
            entry_pending <= 1'b0;
        else
            entry_pending <= fetch;
    end

    always @(posedge clk) begin
        if (fetch)
            entry_axon <= desc_axon;
    end

    wire [63:0] packet = {entry_rdata[63:61], phase, entry_rdata[58:31], entry_axon, entry_rdata[22:0]};

    // output port register, response first
    wire port_load = ~out_valid | ev_out_ready;
    wire queue_pop = port_load & ~response_valid & (queue_count != 3'd0);
    wire [2:0] queue_popped = queue_count - {2'b00, queue_pop};

    assign response_taken = port_load & response_valid;

    // The queue is a ring of four words, so a pop, which comes late from
    // ev_out_ready, moves only the head and never the stored words.
    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
        end else begin
            queue_count <= queue_popped + {2'b00, entry_pending};
            if (queue_pop)
                queue_head <= queue_head + 2'd1;
            if (entry_pending)
                queue_tail <= queue_tail + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (entry_pending)
            queue[queue_tail] <= packet;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_response <= 1'b0;
        end else if (port_load) begin
            out_valid <= response_valid | (queue_count != 3'd0);
            out_response <= response_valid;
        end
    end

    always @(posedge clk) begin
        if (port_load) begin
            if (response_valid)
                out_data <= response_data;
            else
                out_data <= queue[queue_head];
        end
    end

    assign ev_out_valid = out_valid;
    assign ev_out_data = out_data;
    assign response_sending = out_valid & out_response;
    assign sent = out_valid & ev_out_ready;
    assign empty = ~out_valid & (queue_count == 3'd0);

endmodule
