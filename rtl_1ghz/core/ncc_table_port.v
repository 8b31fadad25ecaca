// Table port: in-band table writes and reads
//
// A table packet is checked in the cycle after it leaves the queue, and a
// half 0 of a 64-bit word waits in the pending register for its half 1. Fan-in
// and engine accesses wait until the fan-in has issued every earlier item, so
// they keep their order with the spikes; fan-out accesses go at once. Read data
// lands in the response register beside the output queue.

module ncc_table_port #(
    parameter NUM_ENGINES = 4
) (
    input         clk,
    input         rst_n,

    input         start,
    input  [63:0] packet,
    input         fanin_idle,

    // fan-in and fan-out tables
    output        fanin_req,
    output        fanout_req,
    output        access_write,
    output        access_select,
    output [7:0]  access_addr,
    output [63:0] access_wdata,
    input  [31:0] fanin_dir_rdata,
    input  [63:0] fanin_entry_rdata,
    input  [31:0] fanout_dir_rdata,
    input  [63:0] fanout_entry_rdata,

    // engine tables
    output        engine_req,
    output [2:0]  engine_kind,
    output [2:0]  engine_index,
    input         engine_grant,
    output        engine_half,
    input         engine_read_valid,
    input  [31:0] engine_read_data,

    // read response
    output        response_valid,
    output [63:0] response_data,
    input         response_taken,
    input         response_sending,

    output        idle,
    output        drop_half,
    output        drop_read,
    output        drop_other
);

    localparam [3:0] ENGINES = NUM_ENGINES[3:0];

    localparam IDLE = 3'd0;
    localparam CHECK = 3'd1;
    localparam ACCESS = 3'd2;
    localparam READBACK = 3'd3;
    localparam ENGINE = 3'd4;

    reg  [2:0]  state;
    reg         op_read;
    reg  [3:0]  op_select;
    reg         op_half;
    reg  [7:0]  op_addr;
    reg  [31:0] op_data;

    reg         pending;
    reg  [3:0]  pending_select;
    reg  [7:0]  pending_addr;
    reg  [31:0] pending_data;

    reg  [63:0] wdata;

    reg         resp_valid;
    reg  [63:0] resp_data;

    // table decode
    wire       fanin_table = (op_select[3:1] == 3'b000);
    wire       fanout_table = (op_select[3:1] == 3'b001);
    wire       state_table = (op_select >= 4'd10);
    wire       engine_table = ~fanin_table & ~fanout_table;
    wire [3:0] engine_number = state_table ? op_select - 4'd10 : op_select - 4'd4;
    wire       absent = engine_table & (engine_number >= ENGINES);
    wire       narrow = (op_select == 4'd0) | (op_select == 4'd2);
    wire       pair = pending & (pending_select == op_select) & (pending_addr == op_addr);

    // checks
    wire checking = (state == CHECK);
    wire write_absent = checking & ~op_read & absent;
    wire write_narrow = checking & ~op_read & ~absent & narrow;
    wire write_low = checking & ~op_read & ~absent & ~narrow & ~op_half;
    wire write_high = checking & ~op_read & ~absent & ~narrow & op_half;
    // A response counts until it has left at ev_out.
    wire response_busy = resp_valid | response_sending;
    wire read_busy = checking & op_read & response_busy;
    wire read_absent = checking & op_read & ~response_busy & absent;

    wire write_go = (write_narrow & ~op_half) | (write_high & pair);
    wire read_go = checking & op_read & ~response_busy & ~absent;

    assign drop_half = (write_narrow & op_half) | (write_high & ~pair) | (write_low & pending);
    assign drop_read = read_busy;
    assign drop_other = write_absent | read_absent;

    // access
    wire accessing = (state == ACCESS);
    wire ordered_ready = fanout_table | fanin_idle;

    assign fanin_req = accessing & fanin_table & fanin_idle;
    assign fanout_req = accessing & fanout_table;
    assign engine_req = accessing & engine_table & fanin_idle;
    assign access_write = ~op_read;
    assign access_select = op_select[0];
    assign access_addr = op_addr;
    assign access_wdata = wdata;

    assign engine_kind = {1'b1, state_table, op_read};
    assign engine_index = engine_number[2:0];
    assign engine_half = op_half;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start)
                        state <= CHECK;
                end
                CHECK: begin
                    if (write_go || read_go)
                        state <= ACCESS;
                    else
                        state <= IDLE;
                end
                ACCESS: begin
                    if (engine_table) begin
                        if (engine_req && engine_grant)
                            state <= ENGINE;
                    end else if (ordered_ready) begin
                        state <= op_read ? READBACK : IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start) begin
            op_read <= packet[61];
            op_select <= packet[44:41];
            op_half <= packet[40];
            op_addr <= packet[39:32];
            op_data <= packet[31:0];
        end
    end

    // write data
    // The word is registered in the check cycle and stays put until the access
    // has ended, because every engine's state-write path and both tables read it.
    always @(posedge clk) begin
        if (checking)
            wdata <= narrow ? {32'd0, op_data} : {op_data, pending_data};
    end

    // pending half
    always @(posedge clk) begin
        pending <= rst_n & (write_low | (pending & ~(write_high & pair)));
    end

    always @(posedge clk) begin
        if (write_low) begin
            pending_select <= op_select;
            pending_addr <= op_addr;
            pending_data <= op_data;
        end
    end

    // read data
    wire [31:0] fanin_word = op_select[0] ? (op_half ? fanin_entry_rdata[63:32] : fanin_entry_rdata[31:0])
                                          : (op_half ? 32'd0 : fanin_dir_rdata);
    wire [31:0] fanout_word = op_select[0] ? (op_half ? fanout_entry_rdata[63:32] : fanout_entry_rdata[31:0])
                                           : (op_half ? 32'd0 : fanout_dir_rdata);
    wire        readback = (state == READBACK);
    wire        engine_back = (state == ENGINE) & op_read & engine_read_valid;
    wire [31:0] read_word = engine_back ? engine_read_data
                          : (read_absent ? 32'd0 : (fanin_table ? fanin_word : fanout_word));
    wire        response_load = readback | engine_back | read_absent;

    // The response goes back to the return coordinate that the read carried.
    wire [63:0] response = {3'd6, 2'd0, op_data[31:29], op_data[28:26], op_data[25:18],
                            op_select, op_half, op_addr, read_word};

    always @(posedge clk) begin
        if (!rst_n)
            resp_valid <= 1'b0;
        else if (response_load)
            resp_valid <= 1'b1;
        else if (response_taken)
            resp_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (response_load)
            resp_data <= response;
    end

    assign response_valid = resp_valid;
    assign response_data = resp_data;
    assign idle = (state == IDLE);

endmodule
