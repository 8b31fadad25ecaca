// Neuron model of the fire sweep, two stages
//
// The first stage scales the current and forms both leaks, the second adds
// them up, compares with the threshold and picks the new state by model. The
// caller registers the result. Both candidate thresholds are formed before the
// fire decision is known, so the decision only drives a multiplexer, and the
// decision itself is the sign of one sum. A clamp of the scaled current is
// flagged in the first stage, a clamp of the potential or of a raised
// threshold in the second.

module ncc_neuron_update (
    input         clk,
    input         rst_n,

    input         in_valid,
    input  [5:0]  in_neuron,
    input  [63:0] in_word,

    input  [3:0]  in_shift,
    input  [7:0]  group_model,
    input  [15:0] group_leak,
    input  [15:0] group_th_leak,
    input  [63:0] group_vreset,
    input  [63:0] group_th_base,
    input  [63:0] group_th_inc,

    output        out_valid,
    output [5:0]  out_neuron,
    output [63:0] out_word,
    output        out_fired,
    output        out_clamp
);

    // first stage
    wire signed [15:0] potential = in_word[63:48];
    wire signed [23:0] current = in_word[47:24];
    wire signed [15:0] threshold = in_word[23:8];
    wire [1:0]         group = in_word[7:6];

    wire [1:0]         model = group_model[2*group +: 2];
    wire [3:0]         leak_shift = group_leak[4*group +: 4];
    wire [3:0]         th_leak_shift = group_th_leak[4*group +: 4];
    wire signed [15:0] th_base = group_th_base[16*group +: 16];

    wire signed [23:0] current_scaled = current >>> in_shift;
    wire signed [15:0] current_in = (current_scaled > 24'sd32767) ? 16'sd32767
                                  : (current_scaled < -24'sd32768) ? -16'sd32768
                                  : current_scaled[15:0];

    // The scaled current leaves 16 bits when a bit of I from 15 + in_shift up
    // to 22 differs from the sign, so we compare bits rather than wait for the
    // shifter.
    wire [7:0]         current_differs = current[22:15] ^ {8{current[23]}};
    wire               current_clamp = |(current_differs & (8'hff << in_shift));

    wire signed [15:0] leak = (leak_shift == 4'd0) ? 16'sd0 : (potential >>> leak_shift);
    wire signed [16:0] th_excess = {threshold[15], threshold} - {th_base[15], th_base};
    wire signed [16:0] th_leak = (th_leak_shift == 4'd0) ? 17'sd0 : (th_excess >>> th_leak_shift);

    // terms of the fire decision that need no leak
    wire signed [16:0] margin_base = {potential[15], potential} - {threshold[15], threshold};
    wire               th_least = (threshold == 16'h8000);

    reg         s2_valid;
    reg  [5:0]  s2_neuron;
    reg  [15:0] s2_potential;
    reg  [23:0] s2_current;
    reg  [15:0] s2_threshold;
    reg  [15:0] s2_current_in;
    reg  [15:0] s2_leak;
    reg  [16:0] s2_th_leak;
    reg  [1:0]  s2_model;
    reg  [15:0] s2_vreset;
    reg  [15:0] s2_th_inc;
    reg  [16:0] s2_margin_base;
    reg         s2_th_least;
    reg  [1:0]  s2_group;
    reg  [4:0]  s2_low;

    always @(posedge clk) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else
            s2_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            s2_neuron <= in_neuron;
            s2_potential <= potential;
            s2_current <= current;
            s2_threshold <= threshold;
            s2_current_in <= current_in;
            s2_leak <= leak;
            s2_th_leak <= th_leak;
            s2_model <= model;
            s2_vreset <= group_vreset[16*group +: 16];
            s2_th_inc <= group_th_inc[16*group +: 16];
            s2_margin_base <= margin_base;
            s2_th_least <= th_least;
            s2_group <= group;
            s2_low <= in_word[4:0];
        end
    end

    // second stage
    wire signed [17:0] v_sum = $signed({{2{s2_potential[15]}}, s2_potential})
                             - $signed({{2{s2_leak[15]}}, s2_leak})
                             + $signed({{2{s2_current_in[15]}}, s2_current_in});
    wire signed [15:0] v_next = (v_sum > 18'sd32767) ? 16'sd32767
                              : (v_sum < -18'sd32768) ? -16'sd32768
                              : v_sum[15:0];

    // thresholds
    // The leak moves the threshold towards its base and never past it, so the
    // kept threshold always fits in 16 bits and only the raised one saturates.
    wire [15:0] th_low = s2_threshold - s2_th_leak[15:0];
    wire [16:0] th_raised = {s2_threshold[15], s2_threshold} - s2_th_leak + {s2_th_inc[15], s2_th_inc};
    wire [15:0] th_high = (th_raised[16] == th_raised[15]) ? th_raised[15:0] : {th_raised[16], {15{~th_raised[16]}}};

    // fire decision
    // The potential is compared before it saturates. Below the range it can
    // only reach the least threshold, which always fires.
    wire below = ($signed({{2{s2_margin_base[16]}}, s2_margin_base})
                - $signed({{3{s2_leak[15]}}, s2_leak})
                + $signed({{3{s2_current_in[15]}}, s2_current_in})) < 19'sd0;

    wire spiking = ~s2_model[1];
    wire fired = spiking & (~below | s2_th_least);
    wire off = (s2_model == 2'd3);

    wire [15:0] potential_new = off ? s2_potential : (fired ? s2_vreset : v_next);
    wire [15:0] threshold_new = (s2_model == 2'd1) ? (fired ? th_high : th_low) : s2_threshold;
    wire [23:0] current_new = off ? s2_current : 24'd0;

    assign out_valid = s2_valid;
    assign out_neuron = s2_neuron;
    assign out_word = {potential_new, current_new, threshold_new, s2_group, fired, s2_low};
    assign out_fired = s2_valid & fired;

    // clamps of neurons that are not off
    wire first_clamp = in_valid & (model != 2'd3) & current_clamp;
    wire potential_clamp = ~off & ((v_sum[17] != v_sum[16]) | (v_sum[16] != v_sum[15]));
    wire threshold_clamp = (s2_model == 2'd1) & fired & (th_raised[16] != th_raised[15]);
    assign out_clamp = first_clamp | (s2_valid & (potential_clamp | threshold_clamp));

endmodule
