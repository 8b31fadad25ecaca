// ncc_core stand-in whose ev_out_valid register has no reset
module ncc_core (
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

    reg ready;
    reg valid;
    reg [63:0] data;

    always @(posedge clk) begin
        ready <= rst_n;
        if (ev_in_valid && ready)
            valid <= 1'b1;
        else if (ev_out_ready)
            valid <= valid;
        data <= ev_in_data;
    end

    assign ev_in_ready = ready;
    assign ev_out_valid = valid;
    assign ev_out_data = data;
    assign mir_tx_valid = 1'b0;
    assign mir_tx_data = 32'd0;
    assign mir_rx_credit = 5'd0;
    assign ring_in_ready = 1'b0;
    assign ring_out_valid = 1'b0;
    assign ring_out_data = 8'd0;
    assign scan_out = 8'd0;

endmodule
