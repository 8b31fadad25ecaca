// 1R1W register file, fakeregfile_64x64, written as whole words

module ncc_regfile_64x64 (
    input         clk,
    input         re,
    input  [5:0]  raddr,
    output [63:0] rdata,
    input         we,
    input  [5:0]  waddr,
    input  [63:0] wdata
);

    // The mask is tied here so that its 64 pins need no hold repair.
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
