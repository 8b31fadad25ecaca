# Neuron core cluster of the six-engine derivative: the spine, flat, and
# eight copies of the six-engine core at 850 MHz, in a wider outline with
# bumps of its own
include = ["signoff/ncc_cluster_6e.limits.toml", "signoff/ncc_cluster_6e_bumps.toml"]
name = "ncc_cluster_6e"
design = "designs/ncc_cluster_6e.json"
patience = 3

[files]
synth = "build/6e/ncc_cluster/synth/ncc_cluster.v"
def = "build/6e/ncc_cluster/final.def"
gds = "build/6e/ncc_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ncc_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ncc_cluster_shift.sdc"]

# Nothing samples the scan ports while scan_en is 0, so the functional mode
# gives them only 50 ps outside the cluster.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port and mode, and the drivers of clocks and resets
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# hardened six-engine core, by its own abstract and timing views
[[macro]]
name = "ncc_core"
lef = "build/6e/ncc_core/views/ncc_core.lef"
gds = "build/6e/ncc_core/final.gds"
lib = { slow = "build/6e/ncc_core/views/ncc_core_slow.lib", typical = "build/6e/ncc_core/views/ncc_core_typical.lib", fast = "build/6e/ncc_core/views/ncc_core_fast.lib" }

# SRAMs inside each core
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The cores' reset pins lead to the reset synchronizers inside each hardened
# core, which the core's own sign-off judges as crossings.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_*"]
reason = "each hardened core synchronizes both resets in its own ncc_reset_sync, judged by the core's own sign-off"

# clock-domain crossings of the spine
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the reset synchronizers of the spine and of every core"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ring_node.request", "u_spine.u_ring_node.acknowledge", "u_spine.u_ring_node.clk_ready"]
reason = "ring node request and acknowledge, and the flag that holds the ring node off while its clk domain is in reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ring_node.cross_read", "u_spine.u_ring_node.cross_addr", "u_spine.u_ring_node.cross_data", "u_spine.u_ring_node.read_data"]
reason = "words held by the ring node while the synchronized request or acknowledge is high"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine chains are stitched after global placement and the cores come with theirs, and the RTL ties scan_out low"

# activity for power: the workload run's integrate window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
