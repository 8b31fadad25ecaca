// Single-port SRAM, fakeram7_128x64, clocked only in cycles with an access

module ncc_sram_128x64 (
    input         clk,
    input         ce,
    input         we,
    input  [6:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    wire macro_clk;

    ncc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (ce),
        .gated_clk (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
