# Hardened core partition of the six-engine derivative of the neuron core cluster (ASAP7, 850 MHz).
# Every target of the four-engine core stands. Six engines bring sixteen SRAMs and a wider outline.
# The partition's port budgets follow from the cluster's timing and stand in its own constraints.
kind = "block"
kit = "asap7"

# Planned about 25,000 cells and 4,000 taps as placed with six engines; the ceiling allows for synthesis settings.
cells = 58000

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

# Six accumulates a cycle with six engines; throughput follows the engine count.
# The workload run prints FIGURE accumulates_per_cycle and FIGURE engines.
[[goal]]
figure = "accumulates_per_engine_cycle"
value = "bench_accumulates_per_cycle / bench_engines"
min = 0.975

# Six engines, as the bench finds them at the ports
[[goal]]
figure = "bench_engines"
min = 6
max = 6

# Outline at 56% utilization of the die, set by die cost, on the four-engine
# core's basis: 4,032 um2 of routed cells and taps and 7,384 um2 of SRAM, as
# routed at the first full pass, over 0.56; 3,393 sites of 1.0's height,
# 183.222 x 111.24 um.
[[goal]]
figure = "die_area_um2"
max = 20385
