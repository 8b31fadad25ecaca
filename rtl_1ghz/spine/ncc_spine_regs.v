// Spine register file behind the spine's ring node

module ncc_spine_regs (
    input         clk,
    input         rst_n,
    input         reg_req,
    input         reg_write,
    input  [7:0]  reg_addr,
    input  [15:0] reg_wdata,
    output [15:0] reg_rdata,
    input         idle,
    input  [7:0]  port_event,
    output [11:0] coord
);

    // STATUS, COORD, then PKT_N_IN to PKT_W_OUT
    localparam STATUS = 8'h00;
    localparam COORD = 8'h01;
    localparam COUNTERS = 8'h02;

    // x = y = 0, MESH_X = MESH_Y = 3
    localparam [11:0] COORD_RESET = 12'h6C0;

    reg [11:0] coord_value;
    reg [15:0] counter [0:7];
    reg        idle_seen;

    wire write = reg_req & reg_write;

    always @(posedge clk) begin
        if (!rst_n)
            idle_seen <= 1'b0;
        else
            idle_seen <= idle;
    end

    always @(posedge clk) begin
        if (!rst_n)
            coord_value <= COORD_RESET;
        else if (write & (reg_addr == COORD))
            coord_value <= reg_wdata[11:0];
    end

    // packet counters, cleared by a write
    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_counter
            always @(posedge clk) begin
                if (!rst_n)
                    counter[index] <= 16'd0;
                else if (write & (reg_addr == COUNTERS + index))
                    counter[index] <= 16'd0;
                else if (port_event[index])
                    counter[index] <= counter[index] + 16'd1;
            end
        end
    endgenerate

    // read select
    reg  [15:0] read_value;
    wire [7:0]  counter_index = reg_addr - COUNTERS;

    always @(*) begin
        if (reg_addr == STATUS)
            read_value = {15'd0, idle_seen};
        else if (reg_addr == COORD)
            read_value = {4'd0, coord_value};
        else if (counter_index < 8'd8)
            read_value = counter[counter_index[2:0]];
        else
            read_value = 16'd0;
    end

    assign reg_rdata = read_value;
    assign coord = coord_value;

endmodule
