Integration notes
=================

These notes are for the chip team that tiles sixteen clusters into the 4 x 4
mesh. The cluster's ports, packets, registers and protocol are in the
Interface specification, and the budgets behind the figures here are derived
in the design plan. Every figure names the run that made it; the release run
is recorded in ``runs/release.rst``.

Hand-off views
--------------

``make signoff`` rebuilds both levels from a clean checkout and signs them
off, and ``make handoff`` then writes every view below into
``build/handoff`` with a manifest (``MANIFEST.rst``) that names the run and
commit of each file. No view is committed.

.. list-table::
   :header-rows: 1

   * - level
     - views
   * - ``ncc_core``
     - GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF at each
       corner, standalone functional SDC for each corner and scan shift SDC,
       port budgets as SDC for each corner and as a table
   * - ``ncc_cluster``
     - GDS with the eight cores merged, netlist, SPEF at each corner,
       standalone functional SDC for each corner and scan shift SDC, bump
       feed points (CSV)
   * - clock
     - the H-tree script (``flow/cluster/htree.tcl``) and the taps that it
       built, with their arrivals at SS and FF
   * - reports
     - flat timing of both levels at SS and FF in both modes with the common
       clock path of each boundary pair, clock latency of every flop and SRAM
       clock pin, IR drop of each rail at each level and their sum, and the
       known risks

The netlists and SPEF come from the sign-off command's own extraction. The
kit has one set of RC rules, so the three SPEF files of a level are the same
extraction. The core's Liberty views are written one corner a session from
the routed core, from constraints without driving cells or derates, so the
level above applies its own 5% OCV to each whole arc. Their input and output
times count from the core's ``clk`` pin and include its insertion delay.

The handed-off SDCs need nothing but a timing tool. The SDCs in ``sdc/``
count the port budgets from the mean clock arrival at a level's registers
through ``at_mean_arrival``, a helper of the sign-off command that other
tools lack. Sign-off times each corner in a session of its own, and the
helper picks the register clock pin nearest the mean of that corner. For the
hand-off we make the same pick on sign-off's netlist and extraction, one
corner a session, and write the functional SDC of each level once for each
corner (``ncc_core_SS.sdc``, ``ncc_core_TT.sdc`` and ``ncc_core_FF.sdc``, and
the same for ``ncc_cluster`` and the core's port budgets). Every budget names
the picked pin as its ``-reference_pin``, and ``make handoff`` stops if
sign-off's own timing of that corner counted from another pin. A file must be
read with the Liberty and SPEF of its own corner. Each SDC propagates its
clocks itself, and its head names the corner, the sign-off run and the
layout, with the arrival at the reference pin and the registers' mean.

One file for all corners is not enough, because the pin differs from corner
to corner at both levels. At the cluster the best single pin that a session
of SS, TT and FF together found on the release layouts sees ``clk`` 2.6 ps
after the registers' mean at SS and 3.7 ps before it at FF, and the mesh port
slacks under that file differed from sign-off's by up to 7.7 ps.

The scan shift SDC of each level is one file with the FF pins, because shift
runs at a 10 ns clock and only its hold checks are tight. Sign-off reads the
kit's sequential Liberty without the ``when`` conditions of the clock gates'
arcs, so the clock reaches the same registers in both modes, and its shift
timing at FF counted from these pins too. At SS and TT it counted from the
pins of the functional files of those corners. With the kit's files as they
are, OpenSTA passes only the falling edge of ``clk`` through a clock gate
whose ``SE`` pin is held high. The core's ``clk`` reference pin sits behind
such a gate, so the ``clk`` port budgets of ``ncc_core_shift.sdc`` have no
path in a tool that reads the kit's Liberty. The cluster's pin does not, and
its shift budgets time normally.

``make handoff`` checks these files before it writes the manifest. Every
handed-off SDC is read first for a ``source`` line, a call of the helper and
a port budget without a reference pin. The functional SDC of SS and of FF is
then loaded alone in OpenSTA, the timer that sign-off uses, with the kit and
SRAM Liberty (and the core's views at the cluster), the hand-off netlist and
the SPEF of that corner. The worst setup and hold slack of each budgeted port
group must be within 1 ps of sign-off's. These are the event, ready, mirror
and ring ports of the core and the mesh and ring ports of the cluster.
Sign-off's own timing gives the slack of every output port, but only the
worst path of each endpoint, so the input ports are compared with a session
that reads the SDC of ``sdc/`` with the helper as sign-off does. On the
release layouts the two agree within 0.01 ps at both levels
(``reports/ncc_core_sdc.rpt`` and ``reports/ncc_cluster_sdc.rpt``). Note
that a timer that takes an output's reference pin at its early arrival for
setup reports lower output slacks than sign-off does.

The kit has views of the SRAMs at the typical corner only, and sign-off
times the SRAMs at SS and FF with them under a 10% derate. The slack of a
path that starts or ends at an SRAM, such as a weight bank's read data into
an engine's state word or the write data into a state memory, is therefore
an estimate and no signed-off margin. The hand-off's timing report
(``reports/timing.rpt``) and the figures at the end of these notes mark such
slacks as estimates and give each level's least SRAM-path slack, which a
chip timing budget should not count on.

Core abstract and placements
----------------------------

The core is 139.482 x 111.24 um. All 249 signal pins are on M4 on the west
edge, with ``clk`` 12 nm below its midpoint (on the nearest M4 track), and
the supply pins are 26 full-height M5 straps of each net. Layers M1 to M5
are closed over the whole core, so the cluster crosses it on M6 and above
only.

.. list-table::
   :header-rows: 1

   * - instances
     - orientation
     - origin x (um)
     - origins y (um)
   * - ``u_core_r0`` to ``u_core_r3``
     - R0 (the abstract as drawn)
     - 170.640
     - 2.160, 120.960, 239.760, 358.560
   * - ``u_core_l0`` to ``u_core_l3``
     - MY
     - 1.296
     - 2.160, 120.960, 239.760, 358.560

Row k holds the mirror partners ``u_core_lk`` and ``u_core_rk``, whose west
(pin) edges face each other across the 29.862 um spine. The channels between
rows are 7.56 um.

Clock
-----

``clk`` enters on the south edge on the spine's centre line. A trunk on M7
leads to the H-tree's root at the cluster's centre, and the tree splits on
M6 and M7 to one tap a core at the middle of the core's west edge. The root
is a buffer and the nodes below it inverters, with an even count on every
branch.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - cluster pin to a core's ``clk`` pin (late arrival, all eight taps)
     - 283.4 to 284.8 ps
     - 188.1 to 189.7 ps
   * - cluster pin to the cores' flops and SRAM clock pins
     - 546.1 to 566.9 ps
     - 331.1 to 345.4 ps
   * - cluster pin to the spine's ``clk`` flops
     - 536.7 to 564.6 ps
     - 307.7 to 339.2 ps

These are flat figures with sign-off's extraction of both levels, read by
the clock check over every flop and SRAM clock pin, both of each state
memory, on the 1.0 layout rebuilt at 7334125 (the hand-off lists them in
``reports/clocks.rpt``, ``clock_pins.csv`` and ``htree_taps.rpt``); the
limit is 595 ps from the cluster pin to any flop or SRAM clock, with the
taps within 15 ps of each other. The chip's tree should deliver ``clk`` to
every cluster pin with the same arrival, since the mesh budgets count from the mean clock arrival at the
port registers of both clusters of a link. ``ring_clk`` (5 ns) enters on the
south edge and is buffered by the cluster's own tree.

Port budgets of the core
------------------------

The budgets count from the mean clock arrival at the core's registers. The
flat check (``make own-checks``) holds them in all eight placed contexts.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max (ps)
     - output max (ps)
     - min (ps)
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

The event ports to and from the spine take 20 ps each way: the core holds
its event outputs for 20 ps past its mean clock edge and takes event inputs
that change up to 20 ps before it, because the spine's registers sit on
leaves that are balanced to the cores' mean at SS and can see the clock a
few picoseconds from that mean at either corner.

Mesh and ring ports of the cluster
----------------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - place
     - clock
     - budget outside the cluster
   * - ``mesh_n_*``
     - north end of the spine
     - clk
     - 530 ps input and output delay, 0 ps minimum
   * - ``mesh_s_*``
     - south end of the spine
     - clk
     - 530 ps, 0 ps minimum
   * - ``mesh_e_*``, ``mesh_w_*``
     - east and west edges at mid-height
     - clk
     - 530 ps, 0 ps minimum
   * - ``ring_in_*``, ``ring_out_*``
     - south edge
     - ring_clk
     - 2.5 ns, 0 ps minimum

Every mesh port is registered beside its pin, and ready comes from a flop.
The router knows nothing of the mesh's size beyond its ``COORD`` register:
a copy routed beyond the mesh leaves through the edge port, so the chip
connects the host or a sink (ready tied high) to every edge port of the edge
clusters.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and may be pulses
of any width. The spine and each core synchronize each reset themselves and
leave reset two to five clock edges after the pin rises, up to one cycle
apart. While a side is in reset, its valid/ready ports drive ready and valid
low and accept nothing.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n`` alone
     - router, distributor, merge, core pipelines and queues, mirror-link
       counts, the step, every register
     - SRAM contents (tables, weights, neuron states); a ring write that a
       node took before the reset is performed once after it
   * - ``ring_rst_n`` alone
     - every ring node and the frame in it that has not started to cross
       into the clk domain
     - registers, tables and the clk-domain pipelines; the host restarts at
       a frame boundary

The Interface specification gives the exact rules at the edges of each
reset (Clocks and resets).

Step protocol
-------------

The host must tick only a quiescent cluster: every spike of step p has
reached its core, and every node's ``STATUS`` and counters read the same
twice. A tick sent before that can drop a spike of p, which the core counts
in ``ERR_LATE`` (bench run ``ncc_cluster:m1_core_tick``), and a tick sent
while a fan-out walk runs can stop the cluster until the next ``rst_n``
(``ncc_cluster:m2_early_tick``).

Bring-up:

1. Release ``ring_rst_n`` and ``rst_n``.
2. Write ``COORD`` of every cluster over the ring (hop 0 of each cluster's
   ring), with the mesh size in its upper fields.
3. Write the core registers (``KSQ``, ``IN_SHIFT`` and the four neuron
   groups) over the ring.
4. Load the tables with table-write packets through the mesh.
5. Inject the spikes of step 0, wait until every cluster is quiescent, then
   send the tick.

Scan
----

Scan shifts at 100 MHz with ``scan_en`` high. The cluster has 70 chains, at
most 800 flops each. Chains on ``ring_clk`` are shifted by ``ring_clk``, the
others by ``clk``.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - clock
     - flops
   * - 0 to 4
     - spine
     - clk
     - 749, 749, 749, 749, 746
   * - 5
     - spine
     - ring_clk
     - 101
   * - 6 + 8k to 12 + 8k
     - core k in the order l0, l1, l2, l3, r0, r1, r2, r3
     - clk
     - 564 (six chains) and 562
   * - 13 + 8k
     - core k
     - ring_clk
     - 101

The ASAP7 scan flops have only an inverted output, so each chain inverts
the pattern once a flop; the tester expects it inverted as often as the
chain is long.

Power
-----

The cluster's supply enters on M9 from bumps on a 36 um lattice a rail
(9 x 13 bumps a rail, 34.6 x 36.3 um on this cluster, VDD and VSS offset by
half a pitch, 16 um pads), which repeats across abutted clusters. The bump
pitch is the package's. ``build/handoff/ncc_cluster/ncc_cluster_bumps.csv``
lists every feed point. The IR limit is 2.5% a rail: 1.0% inside the core
and 1.5% from the bumps to the core pins. The core's supply pins are its
M5 straps, which the cluster's M6 straps reach, with a wide M6 pair along
each core's centre line.

Sign-off's power adds the specification's SRAM estimates to what the SRAM
views already draw. In the release run a core draws 4.4 mW of logic,
38.2 mW of SRAM by the views and 11.7 mW of SRAM estimates (54.3 mW), and
the cluster 438 mW. On the specification's basis, logic and estimates, that
is 16.1 mW a core and 132.7 mW the cluster. The IR figures are judged at
the larger sum, so they are pessimistic for a grid sized on that basis. All
power figures rest on typical-only SRAM views and are estimates.

Release 1.1
-----------

Release 1.1 adds the saturation flags (SAT at core address 0x0A, in the
Interface specification under Saturation flags) and spare cells, as an ECO
on the 1.0 layouts (``runs/eco1.rst``). For the chip it changes little:

- The core's pins, pin order, outline and LEF are those of 1.0. Its Liberty
  views are new: the longest clock path inside the core grew by 1.4 ps at SS
  and 3.8 ps at FF, and the flat figures above hold on the 1.1 build with
  1.4 ps more latency at the latest flop (568.3 ps at SS, against 595).
- The cluster keeps its netlist, placement, clock tree, H-tree wires, bumps
  and SDCs. Its spine holds 25 spare sets, and each core 27 (inverter,
  buffer, NAND2, NOR2, AOI21, OAI21, AO22 as the multiplexer that the kit
  lacks, and a flop, with a tie cell that ties every input low). A fix of a
  few gates can be made in metal only, by rewiring a set near the logic;
  a spare flop is then joined to a clock leaf near the core's mean arrival.
  The ECO stages list every set with its place in
  ``build/eco1/ncc_core/reports/spares.txt`` and
  ``build/eco1/ncc_cluster/reports/spares.rpt``.
- ``make handoff`` writes the 1.1 views into ``build/handoff_1_1`` with a
  manifest of their own, by the same rules as 1.0's.
- Power is within 0.1% of 1.0's (54.31 mW a core at TT, as sign-off sums
  it).

Release 1.2
-----------

Release 1.2 makes SAT write one to clear (Interface specification,
Saturation flags): a write clears only the bits that are 1 in its data, so
the host writes back the value that it read. The change was made in metal
and vias alone, on the 1.1 core's spares (``runs/eco2.rst``):

- Every cell of the 1.1 core, filler included, is where it was and of the
  same size. The core's pins, pin order, outline and LEF are those of 1.1,
  and its Liberty views are new. The cluster's own layout, H-tree, bumps
  and SDCs are those of 1.1, streamed with the 1.2 core.
- The GDS layers that differ from 1.1 are V1, M2, V2, M3, V3, M4, V4 and
  M5, at both levels and only inside the core (mask list in the 1.2
  hand-off). A re-spin from 1.1 needs those eight masks.
- ``make handoff`` writes the 1.2 views into ``build/handoff_1_2``, with
  the spare maps of both levels (every set, its place and each spare free
  or used and for what) and the mask lists. The next fix starts from the
  spare maps.
