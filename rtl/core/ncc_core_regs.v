// Core register file on the configuration ring

module ncc_core_regs (
    input         clk,
    input         rst_n,

    // ring node access
    input         reg_req,
    input         reg_write,
    input  [7:0]  reg_addr,
    input  [15:0] reg_wdata,
    output [15:0] reg_rdata,

    // status
    input         idle,
    input         walk_done,
    input  [1:0]  step,
    input         sweeping,

    // counted events
    input         count_sweep,
    input         count_in,
    input         count_out,
    input         count_late,
    input         count_tick,
    input         count_half,
    input         count_read,
    input         count_other,
    input         count_tag_miss,

    // settings
    output [6:0]  ksq,
    output [3:0]  in_shift,
    output [7:0]  group_model,
    output [15:0] group_leak,
    output [15:0] group_th_leak,
    output [63:0] group_vreset,
    output [63:0] group_th_base,
    output [63:0] group_th_inc
);

    reg [6:0]  ksq_value;
    reg [3:0]  in_shift_value;
    reg [11:0] mode [0:3];
    reg [15:0] vreset [0:3];
    reg [15:0] th_base [0:3];
    reg [15:0] th_inc [0:3];

    wire write = reg_req & reg_write;

    // counters, cleared by any write
    wire [8:0]  events = {count_tag_miss, count_other, count_read, count_half, count_tick,
                          count_late, count_out, count_in, count_sweep};
    wire [15:0] counter [0:15];

    genvar c;
    generate
        for (c = 1; c <= 9; c = c + 1) begin : g_counter
            reg [15:0] value;
            always @(posedge clk) begin
                if (!rst_n)
                    value <= 16'd0;
                else if (write && reg_addr == c)
                    value <= 16'd0;
                else if (events[c-1])
                    value <= value + 16'd1;
            end
            assign counter[c] = value;
        end
    endgenerate

    // unused counter addresses read 0
    assign counter[0] = 16'd0;
    assign counter[10] = 16'd0;
    assign counter[11] = 16'd0;
    assign counter[12] = 16'd0;
    assign counter[13] = 16'd0;
    assign counter[14] = 16'd0;
    assign counter[15] = 16'd0;

    // settings
    always @(posedge clk) begin
        if (!rst_n) begin
            ksq_value <= 7'd1;
            in_shift_value <= 4'd0;
        end else if (write) begin
            if (reg_addr == 8'h10)
                ksq_value <= reg_wdata[6:0];
            if (reg_addr == 8'h11)
                in_shift_value <= reg_wdata[3:0];
        end
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            wire here = write & (reg_addr[7:4] == 4'h2) & (reg_addr[3:2] == g);
            always @(posedge clk) begin
                if (!rst_n) begin
                    mode[g] <= 12'd0;
                    vreset[g] <= 16'd0;
                    th_base[g] <= 16'd0;
                    th_inc[g] <= 16'd0;
                end else if (here) begin
                    case (reg_addr[1:0])
                        2'd0: mode[g] <= {reg_wdata[11:4], 2'b00, reg_wdata[1:0]};
                        2'd1: vreset[g] <= reg_wdata;
                        2'd2: th_base[g] <= reg_wdata;
                        default: th_inc[g] <= reg_wdata;
                    endcase
                end
            end
            assign group_model[2*g +: 2] = mode[g][1:0];
            assign group_leak[4*g +: 4] = mode[g][7:4];
            assign group_th_leak[4*g +: 4] = mode[g][11:8];
            assign group_vreset[16*g +: 16] = vreset[g];
            assign group_th_base[16*g +: 16] = th_base[g];
            assign group_th_inc[16*g +: 16] = th_inc[g];
        end
    endgenerate

    assign ksq = ksq_value;
    assign in_shift = in_shift_value;

    // read
    reg [15:0] read_value;
    always @(*) begin
        read_value = 16'd0;
        if (reg_addr == 8'h00)
            read_value = {11'd0, sweeping, step, walk_done, idle};
        else if (reg_addr >= 8'h01 && reg_addr <= 8'h09)
            read_value = counter[reg_addr[3:0]];
        else if (reg_addr == 8'h10)
            read_value = {9'd0, ksq_value};
        else if (reg_addr == 8'h11)
            read_value = {12'd0, in_shift_value};
        else if (reg_addr[7:4] == 4'h2) begin
            case (reg_addr[1:0])
                2'd0: read_value = {4'd0, mode[reg_addr[3:2]]};
                2'd1: read_value = vreset[reg_addr[3:2]];
                2'd2: read_value = th_base[reg_addr[3:2]];
                default: read_value = th_inc[reg_addr[3:2]];
            endcase
        end
    end

    assign reg_rdata = read_value;

endmodule
