// Core register file on the configuration ring

module ncc_core_regs #(
    parameter NUM_ENGINES = 4
) (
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

    // clamps, one bit per engine
    input  [NUM_ENGINES-1:0] clamp_accumulate,
    input  [NUM_ENGINES-1:0] clamp_sweep,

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
    // Events are registered before they are counted, so that the ev_in and
    // ev_out handshakes end at a flop here and not at the counters' adders.
    reg  [8:0]  events;

    always @(posedge clk) begin
        if (!rst_n)
            events <= 9'd0;
        else
            events <= {count_tag_miss, count_other, count_read, count_half, count_tick,
                       count_late, count_out, count_in, count_sweep};
    end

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

    // saturation flags
    // A write that the ring node holds or repeats across a clk reset is
    // performed within 33 cycles of the reset's end, and must not clear clamps
    // made after the reset. Writes to SAT are therefore ignored for the first
    // 64 cycles, counted by reset_age.
    localparam N = NUM_ENGINES;

    reg  [6:0]   reset_age;
    reg  [N-1:0] sat_accumulate;
    reg  [N-1:0] sat_sweep;

    wire sat_clear = write & (reg_addr == 8'h0a) & reset_age[6];

    // Write one to clear (release 1.2): a write clears the bits that are 1 in
    // its data and keeps the others. Ones written to the bits of absent
    // engines and to reserved bits meet no flop.
    wire [N-1:0] clear_accumulate = {N{sat_clear}} & reg_wdata[N-1:0];
    wire [N-1:0] clear_sweep = {N{sat_clear}} & reg_wdata[8 +: N];

    // Set, clear and reset are plain logic with no enable, so that synthesis
    // puts no clock gate on these flops. A clamp in the clearing cycle wins.
    always @(posedge clk) begin
        reset_age <= (reset_age + {6'd0, ~reset_age[6]}) & {7{rst_n}};
        sat_accumulate <= (clamp_accumulate | (sat_accumulate & ~clear_accumulate)) & {N{rst_n}};
        sat_sweep <= (clamp_sweep | (sat_sweep & ~clear_sweep)) & {N{rst_n}};
    end

    wire [15:0] sat = {{(8-N){1'b0}}, sat_sweep, {(8-N){1'b0}}, sat_accumulate};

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
        else if (reg_addr == 8'h0a)
            read_value = sat;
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
