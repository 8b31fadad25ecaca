// Watches one control output for unknown bits from reset onward
`timescale 1ns/1ps

module known_after_reset #(
    parameter string NAME = "",
    parameter int WIDTH = 1
) (
    input logic             clock,
    input logic [WIDTH-1:0] value,
    input logic             released,
    input int               cycle
);

  int first_bad = -1;
  int last_unknown = -1;
  bit unknown_now = 1'b0;

  initial xcheck_results::watched++;

  // Sampled mid-cycle, away from the edge that updates the output.
  always @(negedge clock) begin
    unknown_now = $isunknown(value);
    if (unknown_now) begin
      last_unknown = cycle;
      if (cycle > xcheck_results::last_unknown_cycle) xcheck_results::last_unknown_cycle = cycle;
      if (released) begin
        xcheck_results::unknown_after_release++;
        if (first_bad < 0) begin
          first_bad = cycle;
          $display("FAIL %s is %b at clk cycle %0d, after reset", NAME, value, cycle);
        end
      end
    end
  end

  final begin
    if (unknown_now)
      $display("%s still unknown at clk cycle %0d", NAME, last_unknown);
    else
      $display("%s known from clk cycle %0d", NAME, last_unknown + 1);
  end

endmodule
