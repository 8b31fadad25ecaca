// Merge of the eight cores' outgoing packets into the router's local input
//
// A register beside each core takes its ev_out. Each row's pair (l_k, r_k)
// is merged into a row register, rows 0 and 1 and rows 2 and 3 into two half
// registers, and the halves into the router's local input, with a round-robin
// arbiter at every stage. Every register is a full-throughput stage whose
// ready passes back through the arbiters, so the chain starts at the router's
// registered input ready.

module ncc_merge (
    input          clk,
    input          rst_n,

    input  [7:0]   ev_out_valid,
    input  [511:0] ev_out_data,
    output [7:0]   ev_out_ready,

    output         out_valid,
    output [63:0]  out_data,
    input          out_ready,

    output         empty
);

    // core registers
    reg  [7:0]  core_valid;
    wire [7:0]  core_take;
    wire [63:0] core_data [0:7];

    genvar core, row, half;

    generate
        for (core = 0; core < 8; core = core + 1) begin : g_core
            reg [63:0] packet;

            assign ev_out_ready[core] = rst_n & (~core_valid[core] | core_take[core]);

            always @(posedge clk) begin
                if (!rst_n)
                    core_valid[core] <= 1'b0;
                else if (ev_out_ready[core])
                    core_valid[core] <= ev_out_valid[core];
            end

            always @(posedge clk) begin
                if (ev_out_valid[core] & ev_out_ready[core])
                    packet <= ev_out_data[64*core +: 64];
            end

            assign core_data[core] = packet;
        end
    endgenerate

    // row registers, pair l_k and r_k
    reg  [3:0]  row_valid;
    wire [3:0]  row_take;
    wire [63:0] row_data [0:3];

    generate
        for (row = 0; row < 4; row = row + 1) begin : g_row
            reg  [63:0] packet;
            wire [1:0]  grant;
            wire        free = ~row_valid[row] | row_take[row];
            wire        load = (core_valid[row] | core_valid[row + 4]) & free;

            ncc_rr_arbiter #(.WIDTH(2)) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request ({core_valid[row + 4], core_valid[row]}),
                .advance (load),
                .grant   (grant)
            );

            assign core_take[row] = grant[0] & free;
            assign core_take[row + 4] = grant[1] & free;

            always @(posedge clk) begin
                if (!rst_n)
                    row_valid[row] <= 1'b0;
                else if (free)
                    row_valid[row] <= load;
            end

            always @(posedge clk) begin
                if (load)
                    packet <= grant[0] ? core_data[row] : core_data[row + 4];
            end

            assign row_data[row] = packet;
        end
    endgenerate

    // half registers, rows 0 and 1, rows 2 and 3
    reg  [1:0]  half_valid;
    wire [1:0]  half_take;
    wire [63:0] half_data [0:1];

    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            reg  [63:0] packet;
            wire [1:0]  grant;
            wire        free = ~half_valid[half] | half_take[half];
            wire        load = (row_valid[2 * half] | row_valid[2 * half + 1]) & free;

            ncc_rr_arbiter #(.WIDTH(2)) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (row_valid[2 * half +: 2]),
                .advance (load),
                .grant   (grant)
            );

            assign row_take[2 * half] = grant[0] & free;
            assign row_take[2 * half + 1] = grant[1] & free;

            always @(posedge clk) begin
                if (!rst_n)
                    half_valid[half] <= 1'b0;
                else if (free)
                    half_valid[half] <= load;
            end

            always @(posedge clk) begin
                if (load)
                    packet <= grant[0] ? row_data[2 * half] : row_data[2 * half + 1];
            end

            assign half_data[half] = packet;
        end
    endgenerate

    // final stage into the router's local input register
    wire [1:0] final_grant;

    ncc_rr_arbiter #(.WIDTH(2)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (half_valid),
        .advance (out_valid & out_ready),
        .grant   (final_grant)
    );

    assign half_take = final_grant & {2{out_ready}};
    assign out_valid = |half_valid;
    assign out_data = final_grant[0] ? half_data[0] : half_data[1];

    // idle terms, one for each row with its pair of cores, and the halves
    reg [3:0] row_idle;
    reg       half_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_idle <= 4'hF;
            half_idle <= 1'b1;
        end else begin
            row_idle <= ~(core_valid[3:0] | core_valid[7:4] | row_valid);
            half_idle <= ~(|half_valid);
        end
    end

    assign empty = (&row_idle) & half_idle;

endmodule
