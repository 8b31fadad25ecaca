Integration notes
=================

These notes are for the chip team that tiles sixteen clusters into the 4 x 4
mesh. The cluster's ports, packet formats, registers and protocol are in the
Interface specification; the budgets behind the numbers below are derived in
the design plan.

Hand-off views
--------------

``make gds-cluster`` builds the cluster from a clean checkout, and ``make
gds-core views-core`` the core partition alone. Every view is written under
``build/`` and none is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - core GDS, abstract and timing views
     - ``build/ncc_core/final.gds``, ``build/ncc_core/views/ncc_core.lef``,
       ``build/ncc_core/views/ncc_core_{slow,typical,fast}.lib``
   * - core netlist and parasitics
     - ``build/ncc_core/final.v``, ``build/ncc_core/final.spef``
   * - cluster GDS, netlist and parasitics
     - ``build/ncc_cluster/final.gds``, ``build/ncc_cluster/final.v``,
       ``build/ncc_cluster/final.spef``
   * - constraints
     - ``sdc/ncc_cluster.sdc`` (functional), ``sdc/ncc_cluster_shift.sdc``
       (scan shift), and the same pair for the core
   * - H-tree script
     - ``flow/cluster/htree.tcl``, rebuilt on every run
   * - flat timing and IR reports
     - ``make own-checks`` and the sign-off command's reports under
       ``build/signoff``

The core's Liberty views are written one corner a session from the routed
core with its clock tree, from constraints without driving cells or derates,
so the level above applies its own 5% OCV to each whole arc. Input setup and
hold in the views count from the core's ``clk`` pin and include the core's
insertion delay.

Clocks and resets
-----------------

``clk`` (1176 ps) and ``ring_clk`` (5 ns) enter on the south edge, ``clk``
on the spine's centre line. The cluster's H-tree brings ``clk`` to the eight
core taps within about 250 ps; the registers of the cluster see 490 to
550 ps of insertion at SS. The chip's tree should deliver ``clk`` to every
cluster pin with the same arrival, since the mesh budgets below count from
the mean clock arrival at the port registers of both clusters of a link.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and may be pulses
of any width. Each level synchronizes them itself. The cluster leaves reset
two to five ``clk`` edges after ``rst_n`` rises.

Mesh and ring ports
-------------------

Each mesh link is registered on both sides, with 530 ps of the 1176 ps cycle
given to the neighbouring cluster's router on every input and output, and
ready from a flop. The ring ports are budgeted 2.5 ns each way on
``ring_clk``. The router knows nothing of the mesh's size beyond the
``COORD`` register: a copy routed beyond the mesh leaves through the edge
port, so the chip connects the host or a sink (ready tied high) to every
edge port of the edge clusters.

Bring-up
--------

1. Release ``ring_rst_n`` and ``rst_n``.
2. Write ``COORD`` of every cluster over the ring (hop 0 of each cluster's
   ring), with the mesh size in its upper fields.
3. Write the core registers (``KSQ``, ``IN_SHIFT`` and the four neuron
   groups) over the ring.
4. Load the tables with table-write packets through the mesh.
5. Inject the spikes of step 0, wait until every cluster is quiescent (two
   equal reads of every node's ``STATUS`` and counters), then send the tick.

A tick sent before a cluster is quiescent drops spikes of that step, and
while a fan-out walk runs it can stop the cluster until the next ``clk``
reset (Interface specification, Host contract).

Scan
----

Scan runs at 100 MHz with ``scan_en`` high. ``scan_in[5:0]`` and
``scan_out[5:0]`` are the spine's chains, chain 5 on ``ring_clk``; then each
core has eight chains in core-mask order (l0, l1, l2, l3, r0, r1, r2, r3),
the last of each on ``ring_clk``. Every chain holds at most 800 flops. The
chains of the ASAP7 scan flops invert at each stage, so the tester expects
the pattern inverted an odd or even number of times by the chain's length.

Power
-----

The cluster's supply enters through M8 and M9 from a regular array of 117
bumps a rail at 35.83 x 36.30 um, which repeats across abutted clusters. The
pitch was chosen for the workload's estimated 2.9 W/mm2; the cluster's own
drop still reads 2.13% on VDD against its 1.5% share (README, open items). The
IR limit is 2.5% per rail in all: 1.0% inside the core and 1.5% from the
bumps to the core pins. The core's supply pins are its M5 straps, which the
cluster's M6 straps reach.
