// 1R1W register file, fakeregfile_64x64, written as whole words and clocked
// only in cycles with a read or a write

module ncc_regfile_64x64 (
    input         clk,
    input         re,
    input  [5:0]  raddr,
    output [63:0] rdata,
    input         we,
    input  [5:0]  waddr,
    input  [63:0] wdata
);

    // One gate clocks both ports, so that a read and a write on one edge
    // still meet as before and the read returns the old word.
    wire macro_clk;

    ncc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (re | we),
        .gated_clk (macro_clk)
    );

    // The mask is tied here so that its 64 pins need no hold repair.
    fakeregfile_64x64 u_macro (
        .rclk      (macro_clk),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (macro_clk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
