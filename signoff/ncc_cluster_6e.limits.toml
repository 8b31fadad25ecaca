# Six-engine derivative of the neuron core cluster: eight hardened six-engine cores around the router spine (ASAP7, 850 MHz).
# Every target of the four-engine cluster stands.
kind = "block"
kit = "asap7"

# Planned 15,000 cells of the cluster's own (spine and assembly); the ceiling allows for synthesis settings.
cells = 30000

[limits]
# 2.5% per rail in all, 1.5% from the bumps to the core pins and 1.0% inside the core
ir_drop_pct = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Mesh links to the adjacent clusters' routers
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Configuration ring, on ring_clk, valid/ready on both ends
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Six accumulates a cycle for each core with six engines; throughput follows the engine count.
# The workload run prints FIGURE accumulates_per_cycle (mean over the eight cores) and FIGURE engines.
[[goal]]
figure = "accumulates_per_engine_cycle"
value = "bench_accumulates_per_cycle / bench_engines"
min = 0.975

# Six engines in every core, as the bench finds them at the ports
[[goal]]
figure = "bench_engines"
min = 6
max = 6
