# Hardened core partition of the neuron core cluster, 1 GHz speed grade (ASAP7).
# Every target of the 850 MHz core stands; only the core clock's period is shorter.
# The same outline and pins as the 850 MHz core, so the cluster's tile, bumps and chip floorplan are unchanged.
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
period_ns = 1.0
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

# Estimated SRAM power: the specification's figures at 850 MHz (1.2, 0.9 and 0.8 mW),
# scaled by 1000/850 for the access rate at 1 GHz.
[power.macro_mw]
fakeram_256x64 = 1.41
fakeram7_128x64 = 1.06
fakeram7_256x32 = 0.94
fakeregfile_64x64 = 0.94

# Four accumulates a cycle with four engines; throughput follows the engine count.
# The workload run prints FIGURE accumulates_per_cycle and FIGURE engines.
[[goal]]
figure = "accumulates_per_engine_cycle"
value = "bench_accumulates_per_cycle / bench_engines"
min = 0.975

# The 850 MHz core's outline (139.48 x 111.24 um, 15,516 um2), which die cost set at 56% utilization.
[[goal]]
figure = "die_area_um2"
max = 15520
