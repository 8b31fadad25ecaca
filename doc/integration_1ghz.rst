Integration notes: the 1 GHz speed grade
========================================

Release 2.0 is the 1.2 cluster at a ``clk`` period of 1000 ps (1 GHz). It
has the function, ports, registers and latencies in ``clk`` cycles of 1.2,
and both levels are laid out anew in the 850 MHz tile, so a chip floorplan
and package made for 1.2 take it in the same places. The Integration notes
hold for 2.0 except where these notes say otherwise, and the design plan
derives the budgets (1 GHz speed grade).

What differs from the 850 MHz tile
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.2 (850 MHz)
     - 2.0 (1 GHz)
   * - ``clk`` period
     - 1176 ps
     - 1000 ps
   * - ``ring_clk``, scan shift
     - 5 ns, 10 ns
     - unchanged
   * - cluster outline, pins, pin places, supply pins and bumps
     - 311.418 x 471.96 um, 9 x 13 bumps a rail
     - unchanged
   * - core outline, pins, pin order and placements in the cluster
     - 139.482 x 111.24 um, 249 signal pins on M4 on the west edge
     - unchanged
   * - cells
     - RVT and LVT
     - RVT, LVT and SLVT, SLVT for logic only
   * - SRAM clocks
     - ``clk`` on every edge
     - through a clock gate of each SRAM, open only in cycles with an access
   * - power of the workload at TT (estimates)
     - 54.31 mW a core, 438.4 mW the cluster
     - lower, since the SRAMs are clocked only when accessed

Hand-off
--------

``make handoff`` writes the 2.0 views into ``build/handoff_2_0`` beside
those of 1.x, and ``make handoff-1ghz`` writes them alone. The files, their
names and the checks made before the manifest are those of the 1.x
hand-offs, and the views come from the layouts in ``build/1ghz``, their
sign-off runs and the flat sessions of the own checks on the 2.0 build. The
2.0 hand-off also carries the following:

- the spare maps of both levels (``ncc_core_2_0.spares`` and
  ``ncc_cluster_2_0.spares``);
- the power of each level by part and by basis (``reports/power.rpt``);
- these notes (``INTEGRATION.rst``), with the figures of the hand-off's own
  runs in a last section.

There is no mask list, because every layer of both GDS files is new.

Clock and constraints
---------------------

The chip's tree must deliver ``clk`` to every cluster pin with the same
arrival, as for 1.2. The cluster's own targets stand at 1 GHz: the eight
taps within 15 ps of each other, at most 595 ps from the cluster pin to any
flop or SRAM clock pin, and at most 100 ps of skew. The H-tree script is
that of 1.0 (``ncc_cluster/htree.tcl``), run on the 2.0 layout.

The mesh ports keep the specification's 530 ps outside the cluster, with a
0 ps minimum, and the ring ports keep 2.5 ns. Every mesh port is still
registered beside its pin, and each port now has its own buffer at the pin,
placed before the tree. The crossings between ``clk`` and ``ring_clk`` and
the reset pins are bounded to one core clock, now 1000 ps. The scan shift
constraints of 1.0 serve unchanged.

Inside the cluster the core's port budgets change where the shorter cycle
asked for it. The spine keeps its 850 MHz share of each event path, and the
core takes the rest of the 965 ps between the mean clock edges.

.. list-table:: Core port budgets at 1 GHz (ps, from the mean clock arrival at the core's registers)
   :header-rows: 1

   * - ports
     - input max
     - output max
     - min
     - at 850 MHz
   * - ``ev_in_valid``, ``ev_in_data``
     - 350
     -
     - -20
     - unchanged
   * - ``ev_out_ready``
     - 630
     -
     - 0
     - 600
   * - ``ev_out_valid``, ``ev_out_data``
     -
     - 450
     - -20
     - unchanged
   * - ``ev_in_ready``
     -
     - 800
     - -20
     - unchanged
   * - ``mir_rx_valid``, ``mir_rx_data``, ``mir_tx_credit``
     - 530
     -
     - 0
     - 618
   * - ``mir_tx_valid``, ``mir_tx_data``, ``mir_rx_credit``
     -
     - 530
     - 0
     - 618
   * - ``ring_in_*``, ``ring_out_*`` (``ring_clk``)
     - 3000
     - 3000
     - 0
     - unchanged

The handed-off SDCs are made and checked as for 1.x. Each functional file
names the reference pins that sign-off's timing of its corner counted from,
so it must be read with the Liberty and SPEF of the same corner.

Outline, pins, bumps and abstract
---------------------------------

The cluster is the 1.0 cluster's tile. Its outline, every pin with its
shapes and place, its supply pins and its bump feed points equal those of
1.0 (``make check-abstract-cluster-1ghz``), and the bump list that 2.0's
sign-off reads is the committed list of 1.0. The eight cores stand at the
origins and orientations that the Integration notes give.

The core keeps the 1.0 outline, signal pins, pin order and clock tap (``make
check-abstract-1ghz``). A comparison of its LEF (``make views-core-1ghz``)
with the LEF of the 1.2 hand-off found the two equal line for line, supply
straps included, except for two obstructions over the whole core on the
SLVT implant layers ``SLVTN`` and ``SLVTP``, which the kit's technology LEF
defines. The cluster crosses the core on M6 and above only, as before.

SLVT cells
----------

Both levels may use SLVT cells for logic, up to the specification's 28% at
each level. The flows bring them in from the clock tree on and never use
them for registers, clock gates, latches or the clock tree, so the clock
paths and hold of every register are built from the same cells as at
850 MHz. For the chip this means the following:

- the netlists instantiate cells of the kit's SLVT library
  (``*_ASAP7_75t_SL``), so flat timing must read the SLVT Liberty of each
  corner beside RVT and LVT;
- the GDS files carry the SLVT cells' layouts, merged like the others;
- leakage is higher than at 850 MHz for the same logic, and the power
  report counts it.

SRAM clock gates
----------------

Each SRAM wrapper clocks its macro through a clock gate of its own
(``ncc_clock_gate``, the kit's integrated clock gate), which opens only in
cycles with an access: on the enable of a single-port SRAM, and on a read or
a write of the state memory, whose two clock pins share one gate. The
macros keep their own enables, and a proof shows each gated wrapper equal
to its ungated 1.2 wrapper in every cycle (``make proof-sram-gating``).

.. list-table::
   :header-rows: 1

   * - where it shows
     - what the chip team sees
   * - clock latency
     - each of the 128 SRAM clock pins of the cluster (one on each SRAM and
       a second, ``wclk``, on each state memory) is reached through its
       gate; ``reports/clock_pins.csv`` lists them with the flops
   * - power
     - an SRAM's clock energy falls to the cycles that access it
   * - scan
     - the gates' test enables are tied to ``scan_en`` by scan insertion, so
       in shift the SRAMs see the shift clock as before
   * - shift timing in a tool that reads the kit's Liberty
     - as for the other clock gates, only the falling edge of ``clk`` passes
       a gate whose ``SE`` is held high (Integration notes, Hand-off views)

Power and IR
------------

The IR limit is 2.5% a rail, 1.0% inside the core and 1.5% from the bumps
to the core pins, as at 850 MHz. Sign-off's power still adds the
specification's SRAM estimates to what the typical-only SRAM views draw,
and the estimates are scaled by 1000/850 for the access rate: 1.41 mW for
each 256x64 SRAM, 1.06 mW for the 128x64 and 0.94 mW for each 256x32 SRAM
and 64x64 register file, 13.75 mW for a core's twelve. The cluster's run
counts each core at the total of the core's own run, and the hand-off stops
if it counted another total or none. Every power and IR figure is therefore
an estimate, and ``reports/power.rpt`` gives each level's total by part, on
sign-off's basis and on the specification's (kit cells and estimates).

At 850 MHz the release run of 1.2 gave the power in the first table and IR
drops (VDD / VSS) of 0.80% / 0.75% in the core and 1.13% / 1.15% in the
cluster, 1.92% / 1.90% together (Release 1.2, Sign-off figures of 1.2). At
1 GHz the clock gates take most of the SRAMs' clock energy away, which more
than pays for the higher rate and the SLVT leakage. The figures of 2.0 are
those of the hand-off's own runs, in the last section of its copy of these
notes.

Scan
----

The cluster keeps its 70 chains, and the spine's six have the lengths of
1.0. Six of each core's ``clk`` chains are four flops longer than in 1.0.

.. list-table:: Scan chains of each core in 2.0 (``make gds-core-1ghz``)
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 6 + 8k to 12 + 8k
     - clk
     - 568 (six chains) and 562
   * - 13 + 8k
     - ring_clk
     - 101

Spare cells
-----------

Each core holds the 27 spare sets of 1.1 (inverter, buffer, NAND2, NOR2,
AOI21, OAI21, AO22 and a flop, with a tie cell that ties every input low),
placed anew by the 2.0 flow, and the spine holds its 25. All of them are
free in 2.0. The spare maps in the hand-off list every set with its place
and each spare, so that a fix of 2.0 can be made in metal, as for 1.2.
