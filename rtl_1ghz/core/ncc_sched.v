// Step scheduler
//
// The scheduler decodes the packet at the head of the input queue and decides
// whether it is taken, dropped or ends the step. Once the step has ended it
// drains the integrate pipeline, has the phase marker sent, waits for the
// partner's marker and the previous fan-out walk, then sweeps all engines in
// parallel for 64 cycles. The end of the sweep advances the step and starts
// the fan-out walk of the step just swept.

module ncc_sched (
    input         clk,
    input         rst_n,

    // queue head
    input         head_valid,
    input  [63:0] head_data,
    input         step_spike,
    output        pop,

    // integrate pipeline
    input         fanin_ready,
    input         fanin_idle,
    input         table_idle,
    input         partner_busy,
    input         engines_busy,
    output        spike_start,
    output        table_start,

    // mirror link
    input         marker_seen,
    input         credit_ok,
    output        marker_send,

    // fire sweep and fan-out
    input         walk_done,
    output        sweep_issue,
    output [5:0]  sweep_neuron,
    output        sweep_end,
    output [1:0]  step,
    output        sweeping,

    // counted events
    output        drop_late,
    output        drop_tick,
    output        drop_other
);

    localparam INTEGRATE = 3'd0;
    localparam DRAIN = 3'd1;
    localparam MARKER = 3'd2;
    localparam WAIT = 3'd3;
    localparam SWEEP = 3'd4;
    localparam SWEEP_DRAIN = 3'd5;

    reg [2:0] state;
    reg [1:0] step_count;
    reg [5:0] neuron;

    // head decode
    wire [2:0] head_type = head_data[63:61];
    wire [1:0] distance = head_data[60:59] - step_count;
    wire       head_spike = head_valid & (head_type < 3'd3);
    wire       head_tick = head_valid & (head_type == 3'd3);
    wire       head_table = head_valid & ((head_type == 3'd4) | (head_type == 3'd5));
    wire       head_other = head_valid & (head_type[2:1] == 2'b11);

    // end of step
    wire integrating = (state == INTEGRATE);
    wire tick_now = head_tick & (distance == 2'd0);
    wire next_step_head = (head_spike | head_tick) & (distance == 2'd1);
    wire partner_end = marker_seen & ~step_spike;
    wire end_step = integrating & (tick_now | next_step_head | partner_end);

    // Nothing leaves the queue while a table access is in progress, so table
    // accesses keep their order with the spikes around them.
    wire taking = integrating & ~end_step & table_idle;

    assign spike_start = taking & head_spike & (distance == 2'd0) & fanin_ready;
    assign drop_late = taking & head_spike & distance[1];
    assign drop_tick = taking & head_tick & distance[1];
    assign table_start = taking & head_table;
    assign drop_other = taking & head_other;

    assign pop = spike_start | drop_late | drop_tick | table_start | drop_other | (end_step & tick_now);

    // step sequence
    wire drained = fanin_idle & table_idle & ~partner_busy;
    wire sweep_ready = marker_seen & ~engines_busy & walk_done;
    wire last_neuron = (neuron == 6'd63);

    assign marker_send = (state == MARKER) & credit_ok;
    assign sweep_issue = (state == SWEEP);
    assign sweep_neuron = neuron;
    assign sweep_end = (state == SWEEP_DRAIN) & ~engines_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= INTEGRATE;
            step_count <= 2'd0;
        end else begin
            case (state)
                INTEGRATE: begin
                    if (end_step)
                        state <= DRAIN;
                end
                DRAIN: begin
                    if (drained)
                        state <= MARKER;
                end
                MARKER: begin
                    if (credit_ok)
                        state <= WAIT;
                end
                WAIT: begin
                    if (sweep_ready)
                        state <= SWEEP;
                end
                SWEEP: begin
                    if (last_neuron)
                        state <= SWEEP_DRAIN;
                end
                SWEEP_DRAIN: begin
                    if (!engines_busy) begin
                        state <= INTEGRATE;
                        step_count <= step_count + 2'd1;
                    end
                end
                default: begin
                    state <= INTEGRATE;
                end
            endcase
        end
    end

    // sweep counter
    // The count wraps to 0 on the sweep's last neuron and is 0 in every other
    // state, so it is written without a hold and leaves the equivalence
    // reference free of don't-care values.
    always @(posedge clk) begin
        neuron <= (rst_n && sweep_issue) ? neuron + 6'd1 : 6'd0;
    end

    assign step = step_count;
    assign sweeping = (state == SWEEP) | (state == SWEEP_DRAIN);

endmodule
