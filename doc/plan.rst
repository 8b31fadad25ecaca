Neuron core cluster: design plan
================================

The neuron core cluster is one tile of a 4 x 4 mesh of a neuromorphic
processor, built in ASAP7 at 850 MHz. It holds eight copies of one hardened
core partition, ``ncc_core``, in two columns of four on either side of a
vertical spine. The spine carries a five-port mesh router, a registered
distributor that hands packets to the cores, an 8:1 merge that collects their
outgoing packets, and the first node of the configuration ring. Each core
expands incoming spike packets through a fan-in table, accumulates weights
into neuron currents in its neuron engines, runs the neuron models in a fire
phase, and turns fired neurons into outgoing packets through a fan-out table.
The connection tables follow the two-level scheme of *TaiBai: A fully
programmable brain-inspired processor with topology-aware efficiency*,
section III-D (directory and information entries, four entry types,
decoupled convolution weight addressing).

The formats, registers and protocol rules are in the Interface specification.
This document gives the structure, the floorplan, the clocking, and the
budgets that follow from them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - top module
     - contents
     - planned size
   * - ncc_core
     - ``ncc_core``
     - one core, hardened once, placed eight times
     - 22,700 cells with taps, 12 SRAMs
   * - ncc_cluster
     - ``ncc_cluster``
     - ``u_core_l0`` to ``u_core_l3`` (left column, mirrored),
       ``u_core_r0`` to ``u_core_r3`` (right column), ``u_spine`` (flat)
     - 21,000 cells of its own with taps; 203,000 cells and 96 SRAMs as
       placed

Row 0 is the southern row, and cores l_k and r_k of row k are mirror
partners. The parameter ``NUM_ENGINES`` (3 to 6) sets the engines of a core;
each engine brings one weight bank and one state memory, so a core has
``2 * NUM_ENGINES + 4`` SRAMs. Throughput follows the engine count.

The first estimate was 26,000 cells a core, 15,000 in the spine and
223,000 as placed. ``NUM_ENGINES`` is 4, the planned value and the only one
that keeps 12 SRAMs a core, 96 in the cluster, and four accumulates a cycle.
With it the routed core of the release holds 19,622 cells and 3,105 taps
and the spine 16,264 cells and 4,697 taps, fillers and decaps left out. Five or six
engines would come nearer the first estimate only with 14 or 16 SRAMs a
core, so the sizes above are the measured ones, and no logic is added to
reach a size (runs/ncc_core_engines.rst).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 1176 ps (850 MHz)
     - every router, distributor, merge, core and engine register
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - the ring nodes only

In scan shift both clocks run at 10 ns. The modes are ``func`` and ``shift``,
and ``scan_en`` is held by case analysis at 0 in ``func`` and at 1 in
``shift``. Capture runs at speed and is timed by ``func``. Uncertainty is
35 ps for setup and 8 ps for hold on every clock, with 5% OCV on cells and
nets. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. The
SRAM views are typical only and carry a further 10% derate.

The two resets, ``rst_n`` and ``ring_rst_n``, are asynchronous at the cluster
pins. Each level synchronizes each reset into its own domain behind a wrapper
(``ncc_reset_sync``): three flops that assert at once and release on the third
edge, then two plain flops. Only the last flop's output resets the logic, as a
synchronous reset. The asynchronous assertion of the first stage catches a
pulse of any width, and the two plain flops make the assertion reach every
register on the same clock edge. Without them, an assertion just before an
edge could clear some address bits of an SRAM write while its enable is still
set, and the write would land on the wrong word. ASAP7 has no scan flop with
an asynchronous reset, which is another reason why the logic takes the reset
synchronously. The reset flops stay off the scan chains.

Core
----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - input queue
     - input register and four-entry queue behind ``ev_in``; decode of type
       and phase
   * - fan-in
     - directory lookup with tag check, entry walk at one entry a cycle,
       entry types 0 to 3
   * - weight address
     - ``g * KSQ + local``: the global axon times k squared plus the local
       axon, for every entry type
   * - issue
     - one item per engine per cycle; mirror words first; at most one
       partner-bound item a cycle, with its credit reserved
   * - neuron engine (x NUM_ENGINES)
     - weight bank read, state read, 24-bit saturating accumulate with
       same-neuron forwarding, state write; the fire sweep
   * - scheduler
     - integrate, drain, marker, wait, sweep; tick and step rules
   * - fan-out
     - fired-neuron bitmap, directory and entry walk, packet build,
       four-entry output queue behind ``ev_out``
   * - mirror link
     - transmit with credit count, receive queue of eight words, markers
   * - table port
     - in-band table writes in 32-bit halves, reads with a one-entry
       response register beside the output queue
   * - ring node and registers
     - ``ring_clk`` node, request and acknowledge crossing, register file

.. list-table:: Memories of one core
   :header-rows: 1

   * - memory
     - macro
     - count
     - words x bits
     - area (um2 each)
   * - fan-in directory
     - fakeram7_256x32
     - 1
     - 256 x 32
     - 351
   * - fan-in entries
     - fakeram_256x64
     - 1
     - 256 x 64
     - 702
   * - weight bank
     - fakeram_256x64
     - NUM_ENGINES
     - 256 x 64
     - 702
   * - state memory
     - fakeregfile_64x64 (1R1W)
     - NUM_ENGINES
     - 64 x 64
     - 234
   * - fan-out directory
     - fakeram7_256x32
     - 1
     - 256 x 32
     - 351
   * - fan-out entries
     - fakeram7_128x64
     - 1
     - 128 x 64
     - 361

With four engines the SRAMs take 5,511 um2. Every SRAM stands behind a
wrapper (``ncc_sram_256x32``, ``ncc_sram_256x64``, ``ncc_sram_128x64``,
``ncc_regfile_64x64``) and has a behavioural model of our own, since the
kit's models are missing or have the wrong ports. The state memory's model
returns the old word when a read and a write meet on one address.

Integrate pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1 IN
     - packet captured in the input register next to ``ev_in``
   * - 2 DA
     - queue head decoded; fan-in directory address presented
   * - 3 DD
     - directory word, tag check, walk register loaded, ``g * KSQ``
   * - 4 EA
     - entry address presented from the walk register
   * - 5 ED
     - entry word decoded into items, weight addresses
   * - 6 WA
     - issue; weight bank and state memory addresses presented
   * - 7 ACC
     - weight lane selected, forwarding, 24-bit saturating add
   * - 8 SW
     - state word written

A packet taken at ``ev_in`` on one edge has its first accumulate written
eight edges later, within the ten cycles allowed. The walk register costs
the plan's seven stages one more, and keeps the directory's read data off
the entry memory's address pins. The directory lookup of the next packet
overlaps the entry walk of the current one, and a second walk waits in a
next-walk register, so packets with several entries keep every engine busy.
A table access holds the input queue from the moment it is taken until it has
completed, which orders it with the spikes. The table port takes a packet in
three cycles, in which it is checked and then accessed. At the cluster's
ports, back-to-back fan-in directory writes to one core take 3.0 cycles a
packet, and 64-bit state writes 3.0 cycles a packet on average, in releases
1.2, 2.0 and 3.0 alike. The fire sweep passes two more stages for the neuron
models between ACC and SW. The step ends only after the last sweep write, so
nothing needs forwarding from them.

The state memory is read in WA and written in SW. An item in WA reads a word
that the two items ahead of it (in ACC and SW) have not yet written, because
the memory returns the old word when the SW write and a read meet. The ACC
stage therefore compares its neuron with the item in SW and with the item
written one cycle earlier, and takes the younger match in place of the memory
word. Sweep writes, received mirror words and table writes go through the
same compare. An engine thus takes one item a cycle and never stalls.

Table writes to weights and states travel down this pipeline in order with
the spikes and take their engine's weight-read or state-write slot for one
cycle, so earlier spikes see the old word and later ones the new word.

Steps
~~~~~

A core integrating step p ends it on a tick for p at the head of its queue, a
packet of step p + 1 at the head, or the partner's marker for p when no spike
of p is left in its input register or queue. It then drains its pipeline and
sends its own marker after its last partial current of the step. The sweep of
p starts once the partner's marker for p has arrived and every word before it
has been integrated. Each engine sweeps its 64 neurons at one a cycle and sets
a bit of the fired-neuron bitmap for every neuron below 256 that fires. The
fan-out walk then drains the bitmap while the core integrates step p + 1.

Mirror link
~~~~~~~~~~~

Each core sends 32-bit words to its partner, flop to flop in one cycle: a
target neuron with a signed partial current, or a phase marker. The receiver
queues eight words and returns a link-up bit and a count of the words it has
taken off its queue. The credit loop is six cycles (send, receive register,
queue, take, count register, sender's input register), so eight credits carry
one word a cycle. Because a partner-bound item reserves its credit before it
issues, and received words take their engine's slot ahead of local items,
received words always drain and two partners sending to each other cannot
block each other.

Spine
-----

The router has five ports, a four-entry input buffer on each and a round-robin
arbiter on each output. Unicast goes X first, then Y. Region multicast, ticks
and broadcast follow a dimension-ordered tree: along the source's row in X,
then in Y in each column of the rectangle, never turning back from Y to X, so
routes cannot form a cycle. Mesh links are registered on both sides.

The distributor takes the router's local output into a centre register, then
into a register beside each core. The merge takes a register beside each core
and merges the pairs of each row, then the rows of each half, then the
halves, round robin at each stage, into the router's local input. A sweeping
core holds its distributor register, so the centre register can wait on it
for at most one sweep (64 cycles plus the pipeline); the workload run
measures the cost.

The ring enters at the south edge, passes the spine's node, goes up the left
column and down the right, and leaves at ``ring_out``. Each hop is one
``ring_clk`` register stage with valid and ready.

Floorplan
---------

Core outline
~~~~~~~~~~~~

Utilization counts the die's whole outline, margin rows included, on the
routed core. The first outline, 165 x 110 um, was sized from about 3,700 um2
of planned logic; with the design as written, synthesis gives about
2,400 um2 with four engines, and that outline placed at 46.5%. The routed
core at RTL freeze holds 3,177 um2 of cells and taps beside 5,511 um2 of
SRAM, 8,688 um2 in all, so 56% asks for at most 15,520 um2 of outline.

The height is 110.16 um of rows and two margin rows of 0.54 um, 111.24 um in
all. 110.16 um is a multiple of 2.16 um, the common period of rows and M4
tracks, so SRAMs flush north and flush south both have their pins on M4
tracks, and it leaves a band of 26 um between two stacked 42 um SRAMs for
the east-west wires, which the SRAMs block on M1 to M4. The width is then at
most 15,520 / 111.24 = 139.52 um. The site count must be odd, so that a
mirrored copy with its origin on the 36 nm grid stays on the M1 and M3
tracks, and the nearest odd count below that width is 2,583 sites,
139.482 um, for an outline of 15,516 um2. The interface strip along the pins
is 12 um wide and the table channels 13 um, which leaves 19.5 um for each
engine channel (22.3 um in the first routed outline, 144.99 um across).

All signal pins and the clock tap sit on the spine-facing edge, which is west
in the abstract, with ``clk`` at the midpoint of that edge. Pins are grouped
by interface, and each ``mir_tx`` bit lies on the track next to the same
``mir_rx`` bit, so that both directions cross the spine with one short jog.
About 300 signal pins on a 110 um edge leave more than 0.3 um a pin, six M4
tracks.

The interface logic sits along the pin edge. The fan-in and fan-out tables
stand in the next column, the fan-in tables flush with the north edge and the
fan-out tables flush with the south edge. The engines fill the rest in two
rows of two, each a weight bank and a state memory facing the engine's logic
across a channel. SRAM pins are on the macro's left edge on M4, so SRAMs keep
R0 or MY and their pins stay horizontal. They sit flush with the core's north
and south edges and never face the core boundary or another SRAM's back.

Cluster outline
~~~~~~~~~~~~~~~

The cores are 111.24 um tall with their margins. Rows step by 118.8 um, a
multiple of the 2.16 um grid that keeps rows and M4 tracks aligned, so the
channel between cores in a column is 7.56 um, the step nearest 8 um that
stays within the 10 um limit. The four rows make the cluster 471.96 um tall.
Two 139.482 um cores and a 29.862 um spine, the width nearest 30 um that keeps
sites and the M1, M3 and M5 tracks aligned in both orientations, make the
cluster 311.418 um wide with its margins. The right column is placed R0 and
the left column MY, so the spine-facing edge of every core faces the spine
and one abstract serves both sides.

The router sits at the spine's middle, and the distributor and merge
registers of each row sit beside that row's pins. The N and S mesh pins are
at the spine's ends, the E and W pins at mid-height on the side edges, and
the E and W buses cross the cores on M6 with repeaters in the middle channel.
The ring, scan, ``clk`` and resets are on the south edge, ``clk`` on the
spine's centre line.

Layers
~~~~~~

The core routes on M1 to M5 and has its supply pins on M5 straps. The cluster
routes signals on M2 to M7, with M1 only for pin access, as in the core.
M6 and M7 carry the clock H-tree and the straps
that reach the cores' M5 pins, and M8 and M9 carry power from a regular array
of bumps.

Clock tree
----------

A trunk runs on M7 from the ``clk`` pin to the H-tree root at the cluster's
centre. From there the tree splits north and south to the middle of each
half, again to each row, and then east and west on M6 to the two taps of the
row. Cells and wire lengths are equal on every branch, so the tap arrivals
match by construction. The root is a buffer at the end of the long trunk,
and the nodes below it are inverters, an even number on every branch. The tree is built by its own script from computed
positions with non-default rules, and the tree builder only builds below the
taps. Inside a core the tree starts at the tap and reaches every flop and
SRAM clock pin, with the SRAM clocks on the register tree.

.. list-table:: Clock budget from the cluster pin
   :header-rows: 1

   * - segment
     - budget
     - limit
   * - pin to the eight taps
     - 250 ps
     -
   * - tap to any flop or SRAM clock inside a core
     - 300 ps
     -
   * - pin to any flop or SRAM clock
     - 550 ps
     - 595 ps
   * - spread of the tap arrivals
     - within 15 ps
     - 15 ps
   * - skew over every flop and SRAM clock of the cluster
     -
     - 100 ps

The core flows of releases 1.x and 2.0 hold the mean ``clk`` arrival at the
core's flops to the 300 ps at SS, as a budget, and do not read the latest
pin. The 595 ps from the cluster pin to every flop and SRAM clock is held by
the flat clock check of the cluster, which reads every flop clock pin and
every SRAM clock pin, both of each state memory: 128 SRAM clock pins in
the cluster, 176 with six engines.

The spine's registers hang on the row nodes and the root, and each of these
leaves has a delay chain of two buffer sizes ahead of it that balances it to
the cores' insertion delay at SS, so spine-to-core paths see little skew
there; at FF the leaves drift some picoseconds from the cores' mean, which
the event ports' 20 ps hold budgets cover (Core port budgets). Clock gates
stand by their registers, so no gated net is long. Mirror-link and spine-to-core flops share the tree only down to their
row node, so 5% OCV falls on the legs, the taps and the core's own tree:
about 5% of 300 ps on each side, 30 ps between a launch and a capture flop
in two cores. Core inputs carry the hold delay for the worst of the eight
placements inside the partition, so one abstract serves every copy.

The mesh port budgets (530 ps in and out) count from the mean clock arrival
at the port registers, as the adjacent cluster's registers see the same
insertion delay. What remains on an output path is the OCV on the launch
leg, about 5% of 550 ps, or 28 ps: 1176 - 530 - 35 - 28 = 583 ps for the
register's clock-to-output, the wire and the output buffer. The mesh output
registers are still placed beside their pins, so that the long wire of the E
and W buses lies inside the cluster, between two registers.

Core port budgets
-----------------

Every core port is registered next to its pin, and so is the port at the
other end, in the spine or in the mirror partner. A budget is therefore split
between two flops and one short wire, and we give the core the larger share
only where its side is the one that must absorb placement effects (hold
buffers on its inputs, the SRAM-crowded interior). All budgets count from the
mean clock arrival at the core's own registers, as the sign-off timing does,
so skew between our registers and the far flop must be carried inside the
budget and not on top of it.

The figures below use the slow corner (SS, 0.63 V, 100 C) with the 5% late
derate. A scan flop (SDFHx1, RVT) has a clock-to-output of about 95 ps into a
few femtofarads and a setup time of about 55 ps. A BUFx4 with 10 fF takes
about 25 ps. The unshared branches of the clock tree (row node to tap, and the
core's own tree, about 350 ps in all) give up to 5% of skew on each side, so
we allow 40 ps between a spine register and ours and between two partners.

Spine to core and core to spine
  The distributor register for each core and the merge register that takes
  each core's output sit beside the core's pins, on the spine side of the
  8 um channel. A first split gave the far side 200 ps: its clock-to-output,
  an output buffer, at most 20 um of wire and the skew allowance, 95 + 25 +
  10 + 40 = 170 ps, rounded up. Flat timing of the first routed cluster, in
  all eight contexts, showed the spine using more on three of these paths,
  because the row registers fan out to the cores over longer wires than the
  channel and the distributor's load enables take every core's ready: the
  distributor's data reached a core pin 277 ps after the mean clock, the
  merge's output register needed 360 ps behind ``ev_out_valid``, and the
  distributor used 723 ps behind ``ev_in_ready``. The budgets were first set
  from those figures with margin at 300 ps before the core's input pins,
  400 ps behind ``ev_out_valid`` and ``ev_out_data`` and 800 ps behind
  ``ev_in_ready``. The spine's use of them moves from one layout to the next
  with its hold repair and the balance of its leaves: later clusters needed
  up to 308 ps before ``ev_in_valid`` and up to 405 ps behind
  ``ev_out_valid``. The input budget is therefore 350 ps and the
  ``ev_out`` budget 450 ps. The core side of each of these paths is one flop
  and a buffer, about 150 ps, so the core still keeps more than 500 ps of
  margin on each, and on the inputs it pays for the hold delay that the eight
  placements need. ``ev_out_ready`` comes from the merge's row arbiter,
  about 500 ps into the cycle with the wire, so its input delay is 600 ps.
  The core uses it only in the load enable of its output register and the
  pop of its queue, well inside the remaining 540 ps.

Mirror link
  The partners face each other across the 30 um spine, flop to flop in one
  cycle. After 60 ps for the wire across the spine, with its repeater, and the
  skew allowance, 1116 ps remain, and each core gets half (558 ps). The input
  delay on ``mir_rx_*`` and ``mir_tx_credit`` is therefore the partner's 558 ps
  plus the 60 ps of channel, 618 ps, and the output delay on ``mir_tx_*`` and
  ``mir_rx_credit`` is the same 618 ps seen from the sending side. A core
  needs about 150 ps on each side (clock-to-output and a buffer, or a buffer
  and setup), so the split leaves both partners well over 300 ps of slack.

Configuration ring
  Ring hops are ring_clk flop to flop between neighbouring nodes. Core r0
  drives the cluster's ``ring_out`` pins directly, and ``ring_out_ready``
  comes straight from the cluster pin, so at that core the cluster's own
  2.5 ns outside budget and the wire to the south edge both lie outside the
  core. The core's ring budgets are therefore 3.0 ns each way, which leaves
  the core about 2 ns for a flop and a buffer.

Hold
  On the mirror link and the ring every minimum delay is 0 ps. The fastest
  far flop (about 25 ps from clock to output at FF) is still later than the
  earliest skew between our tree and the partner's (about 18 ps), so data
  never arrives before our mean clock edge, and the receiving side carries
  its own hold delay, which is why one abstract can serve all eight places.

  The event ports to and from the spine take 20 ps each way. The spine's registers sit on leaves
  balanced to the cores' mean at SS, and their clock can come a few
  picoseconds after a core's mean at SS and before it at FF, since the
  leaves' delay chains and the cores' trees scale differently between the
  corners. In flat timing of the first cluster the spine's hold required
  data at a core's ``ev_out_data`` pin 10.1 ps after that core's mean, 2.1 ps
  beyond the 8 ps of hold uncertainty that a 0 ps budget allows, and after
  the leaves were balanced again the distributor's data reached a core's
  ``ev_in_data`` pin 2.6 ps before its mean at FF. So ``ev_out_valid``,
  ``ev_out_data`` and ``ev_in_ready`` hold for 20 ps past our mean edge (a
  minimum output delay of -20 ps), and ``ev_in_valid`` and ``ev_in_data``
  take data up to 20 ps before it (a minimum input delay of -20 ps), which
  the core's hold repair covers.

.. list-table:: Core port budgets (ps, from the mean clock arrival)
   :header-rows: 1

   * - ports
     - clock
     - input max
     - output max
     - min
   * - ``ev_in_valid``, ``ev_in_data``
     - clk
     - 350
     -
     - -20
   * - ``ev_out_ready``
     - clk
     - 600
     -
     - 0
   * - ``ev_out_valid``, ``ev_out_data``
     - clk
     -
     - 450
     - -20
   * - ``ev_in_ready``
     - clk
     -
     - 800
     - -20
   * - ``mir_rx_valid``, ``mir_rx_data``, ``mir_tx_credit``
     - clk
     - 618
     -
     - 0
   * - ``mir_tx_valid``, ``mir_tx_data``, ``mir_rx_credit``
     - clk
     -
     - 618
     - 0
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 3000
     - 3000
     - 0

The scan ports are timed only in the shift mode, at half of the 10 ns shift
period each way, and ``rst_n`` and ``ring_rst_n`` are asynchronous and bounded
to one core clock from the pin to their synchronizers. The budgets are checked
in all eight placed contexts by the flat timing of the cluster.

Power
-----

Static IR drop is 2.5% per rail in all, 1.0% inside the core and 1.5% from the
bumps to the core pins, since the drops of the two levels add. SRAM power is
estimated at 1.2 mW per 256x64, 0.9 mW per 128x64 and 0.8 mW per 256x32 and
64x64, which gives 10.9 mW of SRAM power per core with four engines
(5 x 1.2 + 0.9 + 2 x 0.8 + 4 x 0.8) and 87 mW for the cluster. With the
logic, sign-off's power of the workload is about 54 mW a core and 440 mW for
the cluster, about 2.9 W/mm2 (an estimate, since the SRAM views are typical
only).

The bump pitch is a package figure, not a free variable of the grid. We
assume a fine-pitch micro-bump package: each rail's bumps stand on a lattice
of about 36 um, with the VDD and VSS lattices offset by half a pitch (about
25 um between neighbouring bumps) under 16 um pads, rounded per cluster so
that the array repeats across the chip's 16 clusters. On the 322 um wide
cluster that is 9 x 13 bumps a rail. Each bump is given to sign-off as feed
points over its pad's footprint on its net's M9 straps.

The grid from the bumps down is M9 and M8 (1.6 um straps), M7 (0.544 um) and
M6 (0.288 um). Sign-off's solver takes each hardened core's current at the
core's horizontal centre line, on every M5 supply pin, and the first grid
fed each core only where its regular M6 straps crossed those pins, up to
3 um from that line, through two bar cuts. Most of the cluster's 2.1% drop
lay in those last microns of the cores' 0.12 um M5 pins. The cores draw most
of their current in the middle band between the SRAM rows in any case, so
every core now has a wide pair of M6 straps (0.544 um, the widest that the
M6 width table and its 640 nm limit allow, VDD below and VSS above) along
its centre line, beside the regular M6 straps, with seven cuts onto each M5
pin. The regular M6 and M8 straps are laid so that the line falls midway
between a VDD and a VSS strap. M8's pitch is 7.92 um and M6's 5.4 um, so
that both divide the cores' vertical pitch of 118.8 um and meet all eight
cores alike. The pair comes from a grid of the core's own, which takes M6
over the core from the cluster's grid, so that grid repeats the regular
straps there as well; without them the pair alone carried each core's
current and the drop rose to 3.7%.

Test
----

Each core has eight scan chains and the spine six, of at most 800 flops each.
Chains never mix clocks: the ring-domain flops of each core take one chain of
their own, and no chain ends on a synchronizer's first stage. Clock gates have
a test enable tied to ``scan_en``. Hold repair may use the kit's HB delay
cells, since about 1,100 SRAM inputs a core need some 50 ps of hold each, and
the hold buffers must stay under 8% of the core's cell area (10% flat).

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - measured by
   * - 850 MHz at SS, hold at SS and FF, both levels
     - sign-off timing at each level
   * - hold core-to-core and spine-to-core, both corners, flat with
       parasitics
     - flat timing script
   * - mesh ports 530 ps, ring ports 2.5 ns
     - sign-off constraints and slack at the cluster
   * - tap arrivals within 15 ps, pin to any flop or SRAM clock 595 ps,
       skew 100 ps
     - flat clock script
   * - hold buffers under 8% of core cell area, 10% flat
     - own script
   * - SLVT at most 28% of cells per level
     - own script
   * - IR 1.0% core, 1.5% cluster
     - sign-off IR at each level
   * - core at 56% utilization, channels at most 10 um, pin sides, macro
       orientation, chains
     - floorplan check in CI
   * - port budgets valid in all eight contexts
     - flat timing script
   * - ten cycles to the first accumulate, one-cycle accumulate and mirror
       link
     - testbench checks and RTL assertions
   * - four accumulates a cycle per core (0.975 per engine and cycle)
     - workload run, ``FIGURE accumulates_per_cycle`` and ``FIGURE engines``

The kit has views of the SRAMs at the typical corner only. Sign-off times
them at SS and FF with those views under a 10% derate, twice the 5% of the
other cells, and no measure of the real margin exists. A setup or hold
figure whose worst path starts or ends at an SRAM pin is therefore an
estimate, and so is the least slack of the SRAM paths of each level. The
README, the release records and the hand-off's timing report and
integration note mark such figures as estimates, and give the SRAM paths'
least slack beside each level's worst. Figures of paths without an SRAM
are sign-off figures.

RTL freeze
----------

The RTL is frozen at commit f08a366, once both benches passed every run and
sign-off measured their coverage above 90% of lines and branches at both
levels. A later change to the RTL needs a reason from a report, a review or
a failing test, which its commit message gives. Coverage runs in CI from the
freeze on.

Release 1.1 as an ECO
---------------------

Release 1.1 adds the saturation flags (SAT at core address 0x0A, in the
Interface specification under Saturation flags) to the released core and
spare cells to both levels. The released RTL, scripts and layouts stay as
they are, so ``make`` still rebuilds 1.0, and 1.1 is made from them:

- The RTL and bench changes are patches in ``eco/``, applied to a copy of
  ``rtl/`` and ``tb/`` under ``build/eco1/src``.
- The patched copy is synthesized with the 1.0 script. The registers that
  are new, or whose next state differs from 1.0, get their fan-in cones
  copied into the routed 1.0 core. A cone stops at every 1.1 net that
  random simulation of both netlists finds equal to a 1.0 net, or to its
  complement, so the copy is a few hundred cells and not the whole adder and
  read multiplexer. Sign-off's equivalence check against the 1.1 netlist is
  the proof. What no longer drives anything is removed.
- New cells are placed with every 1.0 cell locked, and only the changed
  nets are routed again. No tree builder runs, since it would rebuffer the
  core's tree and move the insertion delay that the spine's leaf chains are
  balanced to. Each new flop joins an existing clock leaf whose sinks see the
  clock near the core's mean arrival, and joins a scan chain.
- About 1% of each level's cells are spare gates and flops (inverters,
  buffers, NAND2, NOR2, AOI21, OAI21, AO22 for the multiplexer the kit lacks,
  and flops), in sets with their own tie cell, so that every part of the
  logic has a set within about 20 um and a later fix of a few gates can be
  made in metal only. They take the place of fillers. In the cluster their
  tie nets are routed in a copy of the layout in which every other net is
  held as special wiring, so the spine's clock nodes, its delay chains and the
  H-tree on M6 and M7 keep every shape.
- The core keeps its pins, pin order and outline, so the cluster keeps its
  layout, H-tree and bumps, and takes the 1.1 core's views.
- Each level has its own sign-off configuration for 1.1 with the same
  limits, a frozen table that names what must not change since 1.0, and
  goals for the cells added and nets routed again.

Release 1.2 as a metal-only ECO
-------------------------------

Release 1.2 makes SAT write one to clear (Interface specification, Saturation
flags). It is the block's first change made in metal and vias alone: every
cell of the 1.1 core stays where it is and of its size, filler included, and
the 1.1 spares do the new work.

- The 1.2 RTL and bench changes are a second set of patches in ``eco/``,
  applied after those of 1.1, so that the 1.0 and 1.1 benches still run
  unchanged on their own sources.
- The 1.2 copy is synthesized with the 1.0 script and compared cone by cone
  with the 1.1 netlist. Only the next state of the eight SAT flops may
  differ. Each takes the clear through one spare gate that also reads its
  write-data bit. Random simulation of the 1.1 layout netlist finds the
  nets to tap, and the spares are chosen by their distance to those nets
  and to the pin they drive. A gate with an input left tied may serve as a
  smaller function (an OAI21 as a NAND2, an AO22 as an AND2).
- Only the nets whose connections change are routed, in a copy of the layout
  where every other net is special wiring. The bar for the nets that change
  is the patch's count plus 30 released neighbours, committed before the
  route run, and the route stage stops if it would need more.
- Pins, pin order and outline stay, so the cluster keeps its 1.1 layout
  unchanged and takes the 1.2 core's views and GDS. A layer-by-layer
  comparison of the 1.1 and 1.2 GDS files gives the masks that differ, and
  it fails if any base layer does.
- A spare map of both levels, written from the databases, lists every set
  and whether each spare is free or used, so that the next fix starts from
  it.

1 GHz speed grade (release 2.0)
-------------------------------

Release 2.0 is a faster bin of the 1.2 cluster: the same function, ports,
registers and latencies in ``clk`` cycles, at a ``clk`` period of 1000 ps,
in the 850 MHz tile's outline with its pins and bumps, so that the chip's
floorplan and package take it unchanged. Every other target stands. The
2.0 RTL is ``rtl_1ghz``, whole files that start from the 1.2 sources (the
1.0 RTL with the patches of 1.1 and 1.2), and it is laid out anew at both
levels. The 850 MHz releases keep their sources, flows and builds.

A trial of the 1.2 sources at 1000 ps with the 1.0 flow (``build/trial``,
RVT and LVT cells, port budgets scaled by 1000/1176) placed at +8.9 ps with
ideal clocks and routed at +9.2 ps of setup and +6.3 ps of hold, at 57%
utilization. The pipeline therefore stays as it is, and 2.0 changes only
what the trial's paths, the power budget and the review asked for:

- each SRAM is clocked only in cycles with an access (Power below);
- the core's counters take their events from a register, so that
  ``ev_out_ready`` and ``ev_in_valid`` end at one flop in the register file
  and not at a counter's carry chain (``ev_out_ready`` to
  ``u_regs.g_counter[3].value[15]`` was the core's worst path after the
  tree with the first budgets);
- the flows may use SLVT cells for logic, up to the specification's 28%.

Cycle budget
~~~~~~~~~~~~

A spike taken at ``ev_in`` on one edge still has its first accumulate
written into the state memory eight edges later, two inside the ten
allowed. Each stage must fit into 1000 ps at SS, less 35 ps of uncertainty
and the setup time of its end (about 40 ps at a flop, 50 ps at an SRAM pin,
80 ps at a clock gate's enable). A stage starts from a flop's
clock-to-output (60 to 110 ps) or from an SRAM read (240 ps with the views'
10% derate). The figures are the worst path of each stage in a placement of
the 2.0 RTL with RVT and LVT cells and ideal clocks.

.. list-table:: Integrate pipeline at 1000 ps (ps, SS)
   :header-rows: 1

   * - edge
     - stage
     - worst path
     - start
     - logic and wire
     - slack
   * - 1
     - IN
     - input register to a queue entry
     - 103
     - 601
     - +219
   * - 2
     - DA
     - queue head and step to the directory's address pins
     - 94
     - 622
     - +198
   * - 3
     - DD
     - directory word and tag check into the walk register
     - 240
     - 275
     - +408
   * - 4
     - EA
     - walk state to the entry memory's clock gate
     - 83
     - 431
     - +371
   * - 5
     - ED
     - entry word, item decode and weight address into issue
     - 240
     - 641
     - +44
   * - 6
     - WA
     - issue to the forwarding compare
     - 80
     - 813
     - +43
   * - 7
     - ACC
     - weight bank read, lane and forwarding selects, 24-bit add
     - 240
     - 658
     - +25
   * - 8
     - SW
     - state word to the state memory's write pins
     - 66
     - 489
     - +360

ACC sets the period. Of its 1000 ps the weight bank's read takes 240, the
lane and forwarding selects 277, the 24-bit add 341, the saturation and
the sweep multiplexer 39, setup 43 and uncertainty 35. It stays one stage
with its forwarding, and so does the mirror link. The own latency check
(``make check-latency-1ghz``) measures eight cycles from ``ev_in``
acceptance to the first state-memory write on the RTL and on the netlist,
and fails if a stage is added anywhere on that way.

Port budgets
~~~~~~~~~~~~

A cycle leaves 965 ps between the mean clock edges at the two ends of a
port path. The spine's part of each event path is one register and its
wiring, which does not get shorter with the period, so the spine keeps its
850 MHz budget and the core gets the rest. ``ev_out_ready`` is the
exception: the merge's row arbiter reached the core pins up to 611 ps after
the mean edge in the first 1 GHz clusters, so its budget rises to 630 ps,
and the core keeps 335 ps for its output register's load enable and the
queue's pop, which is all that the port reaches now. The mirror link gives
60 ps to the wire across the spine, its repeater and the skew allowance, and
half of the other 940 ps to each partner. The minimum delays keep their
basis, since the clock tree does not change.

.. list-table:: Core port budgets at 1 GHz (ps, from the mean clock arrival)
   :header-rows: 1

   * - ports
     - input max
     - output max
     - min
     - spine's use at 850 MHz
     - core's share
   * - ``ev_in_valid``, ``ev_in_data``
     - 350
     -
     - -20
     - 240 (308 on the first layouts)
     - 615
   * - ``ev_out_ready``
     - 630
     -
     - 0
     - 552 (611 in the first 1 GHz clusters)
     - 335
   * - ``ev_out_valid``, ``ev_out_data``
     -
     - 450
     - -20
     - 391 (405 on the first layouts)
     - 515
   * - ``ev_in_ready``
     -
     - 800
     - -20
     - 709 (723 on the first layouts)
     - 165
   * - ``mir_rx_*``, ``mir_tx_credit``
     - 530
     -
     - 0
     - 242 (partner)
     - 435
   * - ``mir_tx_*``, ``mir_rx_credit``
     -
     - 530
     - 0
     - 183 (partner)
     - 435
   * - ``ring_in_*``, ``ring_out_*`` (``ring_clk``)
     - 3000
     - 3000
     - 0
     -
     - unchanged

``ev_in_ready`` is the tightest: 165 ps for the ``u_inq.ready`` register's
clock-to-output, the hold delay that its -20 ps minimum asks for at FF, and
the port buffer. The scan ports, the ring ports and the shift constraints of
1.0 do not follow the period and serve unchanged.

The mesh ports keep the specification's 530 ps outside the cluster, so the
spine's own mesh path has 1000 - 530 - 35 = 435 ps from the mean clock
arrival at its registers. Sign-off counts an input or output delay from the
reference register's late arrival. On an output the launch leg is late too,
so only the launch register's offset from the reference is lost, and close
to 435 ps remain for the clock-to-output, the wire and the buffer. An input
loses the OCV of both legs, about 83 ps for a register at the mean, which
leaves about 350 ps for the port buffer, the logic and setup. At 850 MHz the
spine's mesh inputs used 437 ps and its outputs 345, so the inputs must gain
a few picoseconds in repair. The output registers stay fenced at their pins
and the router's input buffers beside the router, as at 850 MHz.

The ring node's held words and the reset pins keep a bound of one core
clock, now 1000 ps, with hold left out. The words are read two ``clk``
edges after the synchronized request or acknowledge rises, so one core
clock still lets them settle.

Area in the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline stays at 139.482 x 111.24 um (15,516 um2), and the floorplan
check holds utilization to 56% within two points. Of the 8,999 um2 that
58% allows, the SRAMs take 5,511, which leaves 3,488 um2 for cells and
taps. The 1.2 core used 3,233 um2 (56.35%), spares included, so 2.0 has
about 255 um2 for what it adds. The twelve clock gates take 3.1 um2 and the
nine event registers 2.6 um2. Setup is closed by exchanging cells for SLVT
ones of the same footprint before any upsizing, and no register is added to
the pipeline. The rest of the budget is for hold cells and the repair at
the shorter period.

Power and IR
~~~~~~~~~~~~

The core's share of the IR limit is 1.0%. The 1.2 core reads 0.80% at
54.3 mW, of which sign-off charges 49.9 mW to the SRAM views, whose clock
pins take their energy on every edge. At 1 GHz the frequency alone would
take the core to about 0.94%, and SLVT cells add leakage. In 2.0 each SRAM
wrapper therefore clocks its macro through a clock gate of its own
(``ncc_clock_gate``, the kit's integrated clock gate), which opens only in
cycles with an access: on ``ce`` for the single-port SRAMs and on
``re | we`` for the state memory, whose two clock pins share one gate so
that a read and a write on one edge still meet as before. The macros keep
their own enables, so a clock edge that the gate passes is an access of the
same kind as before, and a macro's read data holds while its clock is
stopped, as it held in 1.2 while its enable was low. A formal proof
(``make proof-sram-gating``) shows each gated wrapper equal to its ungated
1.2 wrapper, output by output in every cycle, and fails on a copy whose
register-file gate misses the write. The gates' test enables are tied to
``scan_en`` by scan insertion, so in shift the SRAMs see the shift clock as
before.

In the workload run the gates open in 36% of the cycles for the weight
banks and state memories, 29% for the fan-in directory and about 1% for the
other tables, so the SRAMs' clock energy falls to about 29% of 1.2's. That
estimate, from the enables in the RTL run, puts the core near 25 mW at
1 GHz and well inside its 1.0%. The cluster's share of 1.5% gains from the
cores' lower current in the same way. Sign-off's power and IR checks on the
2.0 layouts give the figures, which rest on typical-only SRAM views and are
estimates.

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The core keeps the 1.0 outline, signal pins, pin order and clock tap, and
its SRAMs stay where they were, since no path at 1 GHz asked for other
places. The 27 spare sets of 1.1 are placed by the flow from the start,
after global placement, so that a later fix of 2.0 can be made in metal.
The cluster keeps the 1.0 outline, ports, bumps and H-tree, and the spine's
spare sets of 1.1 are placed after the H-tree. The project's abstract
comparisons show the 2.0 core's signal pins, pin order and outline equal to
1.0's, and the cluster's whole abstract (outline, every pin, supplies and
bumps) equal to 1.0's. The cores' supply straps may differ.

Six-engine derivative (release 3.0)
-----------------------------------

Release 3.0 is the 2.0 function with six engines in every core, at 850 MHz
again (``clk`` 1176 ps, ``ring_clk`` 5 ns), and every target of the
four-engine cluster stands. The RTL is ``rtl_1ghz`` with one patch that
sets the core's default ``NUM_ENGINES`` to 6, applied by make to a copy of
the sources under ``build/6e``, and the cluster's cores take that default.
Each core then holds 16 SRAMs, and neurons 256 to 383 (engines 4 and 5) are
readout only, since the fan-out directory keeps its 256 entries. Entries of
types 2 and 3 drive every engine in their mask and reach six accumulates a
cycle, while entries of types 0 and 1 carry four items and give at most
four (Interface specification, Six-engine derivative). The workload run
must show at least 0.975 accumulates per engine and cycle with six engines
found at the ports. The core is laid out anew in a wider outline of 1.0's
height, and the cluster anew around it. The 850 MHz and 1 GHz releases keep
their sources, flows and builds, and 3.0 is signed off in configurations of
its own, ``ncc_core_6e`` and ``ncc_cluster_6e``. The RTL of 3.0 is frozen
after the first full pass: ``rtl_1ghz`` as frozen for 2.0 and the patch
``derivative/engines_6.patch`` as it stands, with no further patch.

Sizes
~~~~~

.. list-table:: Memories of the six-engine core
   :header-rows: 1

   * - memory
     - macro
     - count
     - area (um2)
   * - weight banks and fan-in entries
     - fakeram_256x64
     - 7
     - 4,916
   * - fan-in and fan-out directories
     - fakeram7_256x32
     - 2
     - 702
   * - fan-out entries
     - fakeram7_128x64
     - 1
     - 361
   * - state memories
     - fakeregfile_64x64
     - 6
     - 1,404
   * - all
     -
     - 16
     - 7,384

The first synthesis of the six-engine core (``make synth-core-6e``,
``build/6e``) is set beside that of 2.0 below. We count the standard cells
as the synthesized area less the SRAM outlines. Synthesis gives the SRAMs a
somewhat smaller area of its own (7,224 um2 here, 5,389 um2 in 2.0), which
would make the cells 3,162 and 2,553 um2 and the growth the same within
half a percent, so the factor from synthesis to the routed core holds as
long as both releases are counted alike. The routed 2.0 core held 1.35
times its synthesized cells in cells and taps, and the six-engine core is
planned with the same factor.

.. list-table:: Core sizes
   :header-rows: 1

   * - figure
     - 2.0 core
     - six-engine core
   * - cells after synthesis, SRAMs included
     - 16,759 (``build/1ghz``)
     - 20,945 (``build/6e``)
   * - area after synthesis
     - 7,941.7 um2
     - 10,385.8 um2
   * - SRAM outlines
     - 5,511 um2
     - 7,384 um2
   * - standard cells (area less SRAM outlines)
     - 2,431 um2
     - 3,002 um2, 1.235 times 2.0's
   * - cells and taps as routed
     - 3,282 um2, 1.35 times the synthesized cells (release 2.0)
     - 4,032 um2, 1.34 times (first full pass)
   * - cells as placed (sign-off's count)
     - 20,610 (release 2.0)
     - 25,577 (first full pass)
   * - outline
     - 139.482 x 111.24 um
     - 185.382 x 111.24 um

Outline
~~~~~~~

The height is 1.0's, 110.16 um of rows and two margin rows of 0.54 um,
111.24 um in all. The cluster's row step of 118.8 um, its 7.56 um channels,
the spine, the pin edge and the positions of the H-tree's taps therefore
stay as they are, and only the width follows the engines. About 4,050 um2
of cells and taps and 7,384 um2 of SRAM, 11,434 um2, fill 56% of the rows at
a width of 185.35 um. The site count must be odd, as in 1.0, and the
nearest odd count is 3,433 sites, 185.382 um. On the floorplan check's
measure, the whole 20,622 um2 outline with its margin rows, the same
content is 55.4%, inside the check's two points.

The figure of 4,050 um2 is an estimate. Once the first full pass has routed,
the width is derived again in the same way: its cells and taps without
fillers, plus 7,384 um2, over 0.56 and 110.16 um, rounded to the nearest odd
site count. That outline then joins the core's limits as a goal for its die
area.

Core floorplan
~~~~~~~~~~~~~~

The floorplan follows the data flow from the pins eastwards. The interface
logic stands in a 12 um strip along the spine-facing edge, which is west in
the abstract. The table column comes next: the fan-in directory (MY) and
the fan-in entries (R0) flush with the north edge, the fan-out directory
and entries flush with the south edge, each pair facing across a 13 um
table channel. Three engine columns of two engines follow, engines 0 to 2
in the north row and engines 3 to 5 in the south row. Each engine is a
weight bank and a state memory facing the engine's logic across a channel
of its own, 16.2 to 19.1 um wide, and the last SRAM of each row has its
back on the east edge.

The band between the north and south SRAMs carries every east-west wire,
because the SRAMs block M1 to M4. In the first placement the south row
repeated the north row, bank (MY) then state memory (R0), so that each
42 um bank stood over another and left a band of 26.16 um. About 680 nets
pass the first engine column on their way to the four engines behind it
(an estimate), against about 545 M4 tracks in that band. The global route
of that placement confirmed it: 335 tracks of overflow on M2 and M4, all of
it in the band at the first and second engine columns (x 90 to 110 um,
``runs/six_engines.rst``). The south row therefore takes each engine's pair
the other way round, state memory (MY) first and weight bank (R0) second,
so that a bank always stands over a 28 um state memory or a channel and the
band is never narrower than 40.2 um. The global route of that placement
left 7 tracks of overflow on 7 edges, each with free tracks beside it, and
the router finished with no violation.

Each SRAM's M5 strap pairs must keep 0.5 um from its pin face. With sixteen
SRAMs at free places no strap offset did. The two SRAMs flush with the east
edge fix two phases of the 5.4 um strap pitch, and every other SRAM moves
to the nearest site at which its pin face takes one of them, never closer
to its neighbour than the spacing of backs. One offset then clears every
face by 1.297 um. The narrow SRAMs (8.36 um) then take one strap pair on
their supply bars where 2.0's took two, and the core's IR drop in sign-off
shows the cost.

Cluster floorplan
~~~~~~~~~~~~~~~~~

The cluster keeps 1.0's arrangement: two columns of four cores around the
29.862 um spine, the left column MY and the right R0, with 1.0's margins.
Two 185.382 um cores, the spine and two margins of 1.296 um make it
403.218 um wide, and the four rows keep it 471.96 um tall. The spine width
that keeps sites and the M1, M3 and M5 tracks aligned in both orientations
comes out at 29.862 um again for this core width, and the layout gives the
exact outline. The N and S mesh pins stay at the spine's ends and the E and
W pins at mid-height on the side edges. The E and W buses now cross
185 um of core on either side on M6, with their repeaters in the middle
channel. The ring, scan, ``clk`` and resets stay on the south edge, with
``clk`` on the spine's centre line. The bumps keep 1.0's lattice of about
36 um a rail, rounded to the wider outline, which gives eleven columns and
thirteen rows, 143 bumps a rail against 117.

Clock budget
~~~~~~~~~~~~

The cluster's limit of 595 ps from its pin to the latest flop or SRAM clock
at SS stands. The flat clock check reads late arrivals with 5% OCV on every
arc. The taps keep their positions relative to the spine, so the H-tree is
built as in 2.0, and in 2.0 they arrived at 278.9 to 280.7 ps late (about
244 ps as the mean of early and late). The latest pin of 2.0, at 578.3 ps,
was therefore about 298 ps behind its tap, or about 334 ps behind the taps'
mean arrival, which is how the review counted it.

The core's share is what the six-engine cluster's latest tap leaves of the
595 ps. Its taps arrive at up to 278.3 ps late at SS, which the share takes
as 278.5 ps, so the core's tree gets 316.5 ps from its ``clk`` pin to its
latest flop or SRAM clock pin, late at SS. The core flow reads that pin over
every register clock pin and every SRAM clock pin, on the trial tree and on
the routed core, and fails where it is later than the share. The flat clock
check holds the cluster's taps to the 278.5 ps.

The tree is built by the tool below the ``clk`` pin, with 2.0's cells and
skew bound. Its branches to the three engine columns are matched, and each
SRAM's clock gate sits at leaf level beside its macro, within 2 um of the
macro's clock pin. The latest clock pin was read at a trial tree on the
first placement, before the outline was fixed, and again on the routed
core.

.. list-table:: Clock budget of the six-engine cluster (SS, late arrivals)
   :header-rows: 1

   * - segment
     - 2.0 (release run)
     - six-engine cluster, the first full pass's layout
     - limit
   * - pin to the eight taps
     - 278.9 to 280.7 ps
     - 271.7 to 278.3 ps
     - within 15 ps, the latest at most 278.5 ps
   * - tap to the latest clock pin inside a core
     - about 298 ps
     - 315.4 ps at the trial tree, 301.6 ps routed, 303.8 ps in the flat
       check
     - 316.5 ps
   * - pin to the latest flop or SRAM clock
     - 578.3 ps
     - 582.1 ps
     - 595 ps

If the core cannot meet its share, the tree above the taps is made faster, the
spine's leaf chains are balanced again to the cores' new mean insertion
delay, and the flat hold and port budget checks are run again. The first
full pass needed none of this.

Core ports
~~~~~~~~~~

The core takes 1.0's port budgets at 850 MHz unchanged, in 1.0's
constraints (table in Core port budgets). The period, the spine, the pin
edge and the position of every pin are those of 1.0, and each port is
still registered next to its pin, so neither side of a port path grows
with the wider core. The budgets are checked in the eight placed contexts
of the new cluster by the flat timing check.

IR drop and power
~~~~~~~~~~~~~~~~~

The IR shares stay at 1.0% inside the core and 1.5% for the cluster, 2.5% a
rail in all. The 2.0 core drew 33.1 mW at 1 GHz and read 0.44%. The
six-engine core at 850 MHz is estimated near 40 mW, in an outline a third
wider on the same strap pitch, so each M5 strap carries about 0.9 times the
current that it carried in 2.0 and the core's drop should stay near 2.0's.
These power figures rest on typical-only SRAM views and are estimates, 2.0's
included. Sign-off's power and IR on the first layout give the six-engine
figures.

.. list-table:: Estimated SRAM power of the six-engine core
   :header-rows: 1

   * - macro
     - count
     - mW each
     - mW
   * - 256x64
     - 7
     - 1.2
     - 8.4
   * - 128x64
     - 1
     - 0.9
     - 0.9
   * - 256x32
     - 2
     - 0.8
     - 1.6
   * - 64x64
     - 6
     - 0.8
     - 4.8
   * - core
     - 16
     -
     - 15.7
   * - cluster
     - 128
     -
     - 125.6

Test and spares
~~~~~~~~~~~~~~~

Each core keeps eight scan chains and the spine six, so the cluster's scan
ports keep their 70 bits. Synthesis gives the core 4,919 flops, and all but
the reset synchronizers go on the chains, about 610 a chain against the 800
allowed. The spare sets are placed by the flow from the
start, after global placement. The core has 36 against 27 in 2.0, in
proportion to the wider rows, so that every point of a row stays within
20 um of a set. The spine's sets are those of 2.0, placed after the
H-tree.
