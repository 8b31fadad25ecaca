// Clock gate of an SRAM macro, the kit's integrated clock gate

module ncc_clock_gate (
    input  clk,
    input  enable,
    output gated_clk
);

    // The test enable is tied low here. Scan insertion connects it to
    // scan_en, as it does for every clock gate of the core.
    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (1'b0),
        .GCLK (gated_clk)
    );

endmodule
