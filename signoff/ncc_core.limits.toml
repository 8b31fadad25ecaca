# Hardened core partition of the neuron core cluster (ASAP7, 850 MHz).
# The partition's port budgets follow from the cluster's timing and stand in its own constraints.
kind = "block"
kit = "asap7"

# Planned 26,000 cells; the ceiling allows for synthesis settings.
cells = 52000

[limits]
# 2.5% per rail in all, 1.0% inside the core and 1.5% from the bumps to the core pins
ir_drop_pct = 1.0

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

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Estimated SRAM power
[power.macro_mw]
fakeram_256x64 = 1.2
fakeram7_128x64 = 0.9
fakeram7_256x32 = 0.8
fakeregfile_64x64 = 0.8

# Four accumulates a cycle with four engines; throughput follows the engine count.
# The workload run prints FIGURE accumulates_per_cycle and FIGURE engines.
[[goal]]
figure = "accumulates_per_engine_cycle"
value = "bench_accumulates_per_cycle / bench_engines"
min = 0.975

# Outline at 56% utilization, set by die cost: 3,177 um2 of routed cells and
# taps and 5,511 um2 of SRAM, as routed at RTL freeze, over 0.56.
[[goal]]
figure = "die_area_um2"
max = 15520
