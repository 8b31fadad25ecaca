// Behavioural model of the kit's integrated clock gate. Synthesis puts the
// library cell of the same name in its place.

module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg open;

    always @(*) begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule
