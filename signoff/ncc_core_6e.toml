# Hardened core partition of the six-engine derivative, the 2.0 function with
# six neuron engines at 850 MHz, one copy for all eight places in the cluster
include = "signoff/ncc_core_6e.limits.toml"
name = "ncc_core_6e"
design = "designs/ncc_core_6e.json"

[files]
synth = "build/6e/ncc_core/synth/ncc_core.v"
def = "build/6e/ncc_core/final.def"
gds = "build/6e/ncc_core/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ncc_core.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ncc_core_shift.sdc"]

# Port budgets of 1.0, derived in the plan under Port budgets. The receiving
# side of each core-to-core or spine-to-core path carries its hold delay.
[[timing.port]]
name = ["ev_in_valid", "ev_in_data"]
modes = ["func"]
input_ns = [-0.02, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ev_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ev_out_valid", "ev_out_data"]
modes = ["func"]
output_ns = [-0.02, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ev_in_ready"]
modes = ["func"]
output_ns = [-0.02, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["mir_rx_valid", "mir_rx_data", "mir_tx_credit"]
modes = ["func"]
input_ns = [0.0, 0.618]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["mir_tx_valid", "mir_tx_data", "mir_rx_credit"]
modes = ["func"]
output_ns = [0.0, 0.618]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port and mode, and the drivers of clocks and resets
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMs behind the wrappers, simulated by our own models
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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.clk_ready"]
reason = "ring node request and acknowledge, and the flag that holds the ring node off while its clk domain is in reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cross_read", "u_ring_node.cross_addr", "u_ring_node.cross_data", "u_ring_node.read_data"]
reason = "words held by the ring node while the synchronized request or acknowledge is high"

# The distributor has already used the core mask, and a core never reads the
# destination cluster of the packets that it is given.
[[allow]]
what = "unread_input"
names = ["ev_in_data[45]", "ev_in_data[46]", "ev_in_data[47]", "ev_in_data[48]", "ev_in_data[49]", "ev_in_data[50]", "ev_in_data[51]",
         "ev_in_data[52]", "ev_in_data[53]", "ev_in_data[54]", "ev_in_data[55]", "ev_in_data[56]", "ev_in_data[57]", "ev_in_data[58]"]
reason = "core mask (bits 52 to 45) and destination x_lo, y_lo (bits 58 to 53) are read by the router and distributor only"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# The mutant reading takes the synchronizer's asynchronous clear as a
# synchronous one, so a rst_n pulse shorter than a clk cycle would go unseen
# in every run with a mutant on; the module is simulated as written.
[[mutants.keep]]
module = "ncc_reset_sync"
reason = "a rst_n pulse shorter than a clk cycle is caught only by the asynchronous clear, which the mutant reading turns synchronous"
