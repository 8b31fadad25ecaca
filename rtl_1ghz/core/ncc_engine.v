// Neuron engine: weight bank, state memory and their pipeline
//
// An item presents its addresses in WA, adds its weight to the current in ACC
// and writes the state word in SW. The state memory returns the old word when
// a read meets a write, so we compare the read's neuron with the items in ACC
// and SW and forward the younger match. Sweep items take two extra stages for
// the neuron model between ACC and SW, and nothing else issues meanwhile.
// Clamps of the current in ACC and in the neuron model leave the engine
// unregistered, in the cycle they happen.

module ncc_engine #(
    parameter ENGINE = 0
) (
    input         clk,
    input         rst_n,

    // issue
    input         issue_valid,
    input  [2:0]  issue_kind,
    input  [5:0]  issue_neuron,
    input  [9:0]  issue_waddr,
    input  [21:0] issue_current,

    // table access data
    input  [63:0] table_data,
    input         table_half,

    // neuron groups
    input  [3:0]  in_shift,
    input  [7:0]  group_model,
    input  [15:0] group_leak,
    input  [15:0] group_th_leak,
    input  [63:0] group_vreset,
    input  [63:0] group_th_base,
    input  [63:0] group_th_inc,

    // results
    output        partner_valid,
    output [31:0] partner_word,
    output        read_valid,
    output [31:0] read_data,
    output        fire_valid,
    output [5:0]  fire_neuron,
    output        partner_busy,
    output        busy,
    output        accumulate_clamp,
    output        sweep_clamp
);

    localparam KIND_LOCAL = 3'd0;
    localparam KIND_RX = 3'd1;
    localparam KIND_PARTNER = 3'd2;
    localparam KIND_SWEEP = 3'd3;
    localparam KIND_WEIGHT_WRITE = 3'd4;
    localparam KIND_WEIGHT_READ = 3'd5;
    localparam KIND_STATE_WRITE = 3'd6;
    localparam KIND_STATE_READ = 3'd7;

    // ACC stage
    reg         acc_valid;
    reg  [2:0]  acc_kind;
    reg  [5:0]  acc_neuron;
    reg  [1:0]  acc_lane;
    reg  [21:0] acc_current;
    reg  [1:0]  acc_forward;

    // SW stage and the word written last
    reg         sw_valid;
    reg  [5:0]  sw_neuron;
    reg  [63:0] sw_word;
    reg  [63:0] done_word;

    // sweep stage after ACC
    reg         s1_valid;
    reg  [5:0]  s1_neuron;
    reg  [63:0] s1_word;

    wire [63:0] bank_rdata;
    wire [63:0] state_rdata;

    wire        sweep_valid;
    wire [5:0]  sweep_neuron;
    wire [63:0] sweep_word;
    wire        sweep_fired;

    // WA: memory addresses
    wire bank_access = (issue_kind == KIND_LOCAL) | (issue_kind == KIND_PARTNER)
                     | (issue_kind == KIND_WEIGHT_WRITE) | (issue_kind == KIND_WEIGHT_READ);
    wire state_access = (issue_kind == KIND_LOCAL) | (issue_kind == KIND_RX)
                      | (issue_kind == KIND_SWEEP) | (issue_kind == KIND_STATE_READ);
    wire bank_ce = rst_n & issue_valid & bank_access;
    wire bank_we = rst_n & issue_valid & (issue_kind == KIND_WEIGHT_WRITE);
    wire state_re = rst_n & issue_valid & state_access;
    wire state_we = rst_n & sw_valid;

    ncc_sram_256x64 u_bank (
        .clk   (clk),
        .ce    (bank_ce),
        .we    (bank_we),
        .addr  (issue_waddr[9:2]),
        .wdata (table_data),
        .rdata (bank_rdata)
    );

    ncc_regfile_64x64 u_state (
        .clk   (clk),
        .re    (state_re),
        .raddr (issue_neuron),
        .rdata (state_rdata),
        .we    (state_we),
        .waddr (sw_neuron),
        .wdata (sw_word)
    );

    // WA: compare with the items that write in the next two cycles
    wire acc_writes = acc_valid & ((acc_kind == KIND_LOCAL) | (acc_kind == KIND_RX) | (acc_kind == KIND_STATE_WRITE));
    wire next_writes = acc_writes | sweep_valid;
    wire [5:0] next_neuron = sweep_valid ? sweep_neuron : acc_neuron;
    wire match_next = next_writes & (next_neuron == issue_neuron);
    wire match_sw = sw_valid & (sw_neuron == issue_neuron);

    always @(posedge clk) begin
        if (!rst_n)
            acc_valid <= 1'b0;
        else
            acc_valid <= issue_valid;
    end

    always @(posedge clk) begin
        if (issue_valid) begin
            acc_kind <= issue_kind;
            acc_neuron <= issue_neuron;
            acc_lane <= issue_waddr[1:0];
            acc_current <= issue_current;
            acc_forward <= {match_sw & ~match_next, match_next};
        end
    end

    // ACC: forwarded state word and weight
    wire [63:0] word = acc_forward[0] ? sw_word : (acc_forward[1] ? done_word : state_rdata);

    reg [15:0] weight;
    always @(*) begin
        case (acc_lane)
            2'd0: weight = bank_rdata[15:0];
            2'd1: weight = bank_rdata[31:16];
            2'd2: weight = bank_rdata[47:32];
            default: weight = bank_rdata[63:48];
        endcase
    end

    wire [23:0] addend = (acc_kind == KIND_RX) ? {{2{acc_current[21]}}, acc_current} : {{8{weight[15]}}, weight};
    wire [24:0] sum = {word[47], word[47:24]} + {addend[23], addend};
    wire        sum_clamp = sum[24] != sum[23];
    wire [23:0] current_new = (sum[24] == sum[23]) ? sum[23:0] : {sum[24], {23{~sum[24]}}};
    wire [63:0] acc_word = (acc_kind == KIND_STATE_WRITE) ? table_data : {word[63:48], current_new, word[23:0]};

    // ACC: results leaving the engine
    assign accumulate_clamp = acc_valid & ((acc_kind == KIND_LOCAL) | (acc_kind == KIND_RX)) & sum_clamp;
    assign partner_valid = acc_valid & (acc_kind == KIND_PARTNER);
    assign partner_word = {1'b0, ENGINE[2:0], acc_neuron, {6{weight[15]}}, weight};

    wire [63:0] read_word = (acc_kind == KIND_WEIGHT_READ) ? bank_rdata : word;
    assign read_valid = acc_valid & ((acc_kind == KIND_WEIGHT_READ) | (acc_kind == KIND_STATE_READ));
    assign read_data = table_half ? read_word[63:32] : read_word[31:0];

    // sweep stages
    always @(posedge clk) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= acc_valid & (acc_kind == KIND_SWEEP);
    end

    always @(posedge clk) begin
        if (acc_valid && acc_kind == KIND_SWEEP) begin
            s1_neuron <= acc_neuron;
            s1_word <= word;
        end
    end

    ncc_neuron_update u_update (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (s1_valid),
        .in_neuron     (s1_neuron),
        .in_word       (s1_word),
        .in_shift      (in_shift),
        .group_model   (group_model),
        .group_leak    (group_leak),
        .group_th_leak (group_th_leak),
        .group_vreset  (group_vreset),
        .group_th_base (group_th_base),
        .group_th_inc  (group_th_inc),
        .out_valid     (sweep_valid),
        .out_neuron    (sweep_neuron),
        .out_word      (sweep_word),
        .out_fired     (sweep_fired),
        .out_clamp     (sweep_clamp)
    );

    assign fire_valid = sweep_fired;
    assign fire_neuron = sweep_neuron;

    // SW: state write
    always @(posedge clk) begin
        if (!rst_n)
            sw_valid <= 1'b0;
        else
            sw_valid <= next_writes;
    end

    always @(posedge clk) begin
        if (next_writes) begin
            sw_neuron <= next_neuron;
            sw_word <= sweep_valid ? sweep_word : acc_word;
        end
        done_word <= sw_word;
    end

    assign partner_busy = acc_valid & (acc_kind == KIND_PARTNER);
    assign busy = acc_valid | s1_valid | sweep_valid | sw_valid;

endmodule
