// Fan-in directory lookup and entry walk
//
// A spike reads its directory word, which is tag checked in the next cycle and
// becomes a walk over its entries, one read a cycle. A second walk can wait in
// the next-walk register, so the lookup of the next packet overlaps the entries
// of the current one. Entry reads start only when the candidate register or
// the two-entry skid buffer is sure to have room for the data.

module ncc_fanin (
    input         clk,
    input         rst_n,
    input  [6:0]  ksq,

    // spike from the queue head
    input         spike_start,
    input  [7:0]  spike_axon,
    input  [7:0]  spike_tag,
    output        ready,
    output        tag_miss,

    // entry words to the issue stage
    output        entry_valid,
    output [63:0] entry_data,
    output [1:0]  entry_type,
    output [9:0]  entry_base,
    input         entry_take,
    input         candidate_valid,

    // table access while idle
    input         table_req,
    input         table_write,
    input         table_select,
    input  [7:0]  table_addr,
    input  [63:0] table_wdata,
    output [31:0] dir_rdata,
    output [63:0] entry_rdata,

    output        idle
);

    // directory stage
    reg        dd_valid;
    reg  [7:0] dd_axon;
    reg  [7:0] dd_tag;

    // next walk
    reg        next_valid;
    reg  [1:0] next_type;
    reg  [7:0] next_addr;
    reg  [6:0] next_left;
    reg  [6:0] next_channel;

    // current walk
    reg        walk_valid;
    reg  [1:0] walk_type;
    reg  [7:0] walk_addr;
    reg  [6:0] walk_left;
    reg  [6:0] walk_channel;

    // entry data stage
    reg        ed_valid;
    reg  [1:0] ed_type;
    wire [9:0] ed_base;

    // skid buffer
    reg  [1:0]  skid_count;
    reg         skid_held;
    reg  [3:0]  skid_held_lane;
    reg         skid_held_fields;
    reg  [63:0] skid_data [0:1];
    reg  [1:0]  skid_type [0:1];
    reg  [9:0]  skid_base [0:1];

    // entry reads
    wire [2:0] held = {2'b00, candidate_valid} + {1'b0, skid_count} + {2'b00, ed_valid};
    wire       fetch = walk_valid & (held <= 3'd2) & ~table_req;
    wire       walk_free = ~walk_valid | (fetch & (walk_left == 7'd1));

    // directory data
    wire       next_move = next_valid & walk_free;
    wire       dd_move = dd_valid & (~next_valid | next_move);
    wire       tag_hit = (dir_rdata[31:24] == dd_tag);
    wire [6:0] dir_count = dir_rdata[13:7];
    wire       dd_load = dd_move & tag_hit & (dir_count != 7'd0);

    assign ready = ~dd_valid | dd_move;
    assign tag_miss = dd_move & ~tag_hit;

    // directory SRAM
    wire       dir_table = table_req & ~table_select;
    wire       dir_again = dd_valid & ~dd_move;
    wire       dir_ce = rst_n & (spike_start | dir_again | dir_table);
    wire       dir_we = rst_n & dir_table & table_write;
    wire [7:0] dir_addr = table_req ? table_addr : (spike_start ? spike_axon : dd_axon);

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
    wire [7:0] entry_addr = table_req ? table_addr : walk_addr;

    ncc_sram_256x64 u_entry (
        .clk   (clk),
        .ce    (entry_ce),
        .we    (entry_we),
        .addr  (entry_addr),
        .wdata (table_wdata),
        .rdata (entry_rdata)
    );

    // directory stage
    always @(posedge clk) begin
        if (!rst_n)
            dd_valid <= 1'b0;
        else
            dd_valid <= spike_start | dir_again;
    end

    always @(posedge clk) begin
        if (spike_start) begin
            dd_axon <= spike_axon;
            dd_tag <= spike_tag;
        end
    end

    // next walk and current walk
    always @(posedge clk) begin
        if (!rst_n)
            next_valid <= 1'b0;
        else if (next_valid)
            next_valid <= ~walk_free | dd_load;
        else
            next_valid <= ~walk_free & dd_load;
    end

    always @(posedge clk) begin
        if (dd_load) begin
            next_type <= dir_rdata[23:22];
            next_addr <= dir_rdata[21:14];
            next_left <= dir_count;
            next_channel <= dir_rdata[6:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            walk_valid <= 1'b0;
        else if (walk_free)
            walk_valid <= next_valid | dd_load;
    end

    always @(posedge clk) begin
        if (walk_free) begin
            if (next_valid) begin
                walk_type <= next_type;
                walk_addr <= next_addr;
                walk_left <= next_left;
                walk_channel <= next_channel;
            end else begin
                walk_type <= dir_rdata[23:22];
                walk_addr <= dir_rdata[21:14];
                walk_left <= dir_count;
                walk_channel <= dir_rdata[6:0];
            end
        end else if (fetch) begin
            walk_addr <= walk_addr + 8'd1;
            walk_left <= walk_left - 7'd1;
        end
    end

    // entry data stage
    always @(posedge clk) begin
        if (!rst_n)
            ed_valid <= 1'b0;
        else
            ed_valid <= fetch;
    end

    always @(posedge clk) begin
        if (fetch)
            ed_type <= walk_type;
    end

    ncc_conv_addr u_conv_addr (
        .clk     (clk),
        .enable  (fetch),
        .channel (walk_channel),
        .ksq     (ksq),
        .base    (ed_base)
    );

    // skid buffer
    // Flags beside the count tell the output multiplexers whether the buffer
    // holds a word, one for the control, one for the type and base and one for
    // each 16-bit lane of the word, since a decode of the count would drive all
    // of them late.
    wire skid_empty = ~skid_held;
    wire skid_push = ed_valid & ~(entry_take & skid_empty);
    wire skid_pop = entry_take & ~skid_empty;
    wire [1:0] skid_slot = skid_count - {1'b0, skid_pop};
    wire [1:0] skid_count_next = skid_slot + {1'b0, skid_push};

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            skid_held <= 1'b0;
            skid_held_lane <= 4'd0;
            skid_held_fields <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            skid_held <= (skid_count_next != 2'd0);
            skid_held_lane <= {4{skid_count_next != 2'd0}};
            skid_held_fields <= (skid_count_next != 2'd0);
        end
    end

    always @(posedge clk) begin
        if (skid_push && skid_slot == 2'd0) begin
            skid_data[0] <= entry_rdata;
            skid_type[0] <= ed_type;
            skid_base[0] <= ed_base;
        end else if (skid_pop) begin
            skid_data[0] <= skid_data[1];
            skid_type[0] <= skid_type[1];
            skid_base[0] <= skid_base[1];
        end
        if (skid_push && skid_slot == 2'd1) begin
            skid_data[1] <= entry_rdata;
            skid_type[1] <= ed_type;
            skid_base[1] <= ed_base;
        end
    end

    // oldest entry word first
    assign entry_valid = ~skid_empty | ed_valid;
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign entry_data[16*lane +: 16] = skid_held_lane[lane] ? skid_data[0][16*lane +: 16] : entry_rdata[16*lane +: 16];
        end
    endgenerate
    assign entry_type = skid_held_fields ? skid_type[0] : ed_type;
    assign entry_base = skid_held_fields ? skid_base[0] : ed_base;

    assign idle = ~dd_valid & ~next_valid & ~walk_valid & ~ed_valid & skid_empty;

endmodule
