Release 1.2: SAT write one to clear, in metal only
===================================================

Release 1.2 makes SAT write one to clear (Interface specification,
Saturation flags). The RTL change is ``eco/ncc_core_sat_w1c_rtl.patch`` on
top of the 1.1 patch: each SAT bit's clear is ANDed with its write-data bit.
The layout change is made on the 1.1 core with its spare cells and wiring
alone. No cell is added, removed, moved or resized, filler included. The
figures below come from the stages in ``flow/eco2`` run on the 1.1 build of
the integration folder, with the scripts of commit 0423610, and from the
sign-off run of ``signoff/ncc_core_eco2.toml`` on it. The release run of
1.2 repeats them from a clean checkout (``runs/release_1_2.rst``).

The patch
---------

The 1.2 sources were synthesized with the 1.0 script and compared with the
1.1 netlist register by register, by random simulation of both netlists
(``reports/plan.rpt``). Of 4,078 registers, exactly the eight SAT flops have
another next state, each with one new leaf, its bit of
``u_ring_node.cross_data``. No output, SRAM input or other register
differs, and no register has new cone leaves with the same next state, so
there was nothing else to explain. Random patterns hardly ever clear SAT (4
of 16,384), so the patch search also draws patterns around the differing
ones.

In 1.1 each SAT flop's gate reads ``~sat_clear`` (net ``eco1_n21``) or
``sat_clear`` (net ``eco1_net3502``). The patch puts one spare gate on that
pin, which also reads the bit's write data from a 1.1 net found equal to it
by simulation. The spares are chosen by their distance to the tapped nets
and to the pin they drive.

.. list-table:: Patch gates
   :header-rows: 1

   * - SAT flop
     - spare, used as
     - inputs
     - drives (in place of)
   * - ``sat_accumulate[0]``
     - ``eco1_spare_7_nand2``, NAND2
     - ``eco1_net3502``, ``net196``
     - ``eco1_c19/B2`` (``eco1_n21``)
   * - ``sat_accumulate[1]``
     - ``eco1_spare_7_oai21``, NAND2 (A2 tied low)
     - ``eco1_net3502``, ``net197``
     - ``eco1_c24/B3`` (``eco1_n21``)
   * - ``sat_accumulate[2]``
     - ``eco1_spare_2_nand2``, NAND2
     - ``net198``, ``eco1_net3502``
     - ``eco1_c27/B2`` (``eco1_n21``)
   * - ``sat_accumulate[3]``
     - ``eco1_spare_6_ao22``, AND2 (B1, B2 tied low)
     - ``_07022_``, ``eco1_net3502``
     - ``eco1_c31/B`` (``eco1_net3502``)
   * - ``sat_sweep[0]``
     - ``eco1_spare_7_ao22``, AND2 (B1, B2 tied low)
     - ``net204``, ``eco1_net3502``
     - ``eco1_c94/B1`` (``eco1_net3502``)
   * - ``sat_sweep[1]``
     - ``eco1_spare_8_ao22``, AND2 (B1, B2 tied low)
     - ``eco1_net3502``, ``net205``
     - ``eco1_c175/B1`` (``eco1_net3502``)
   * - ``sat_sweep[2]``
     - ``eco1_spare_17_nor2``, NOR2 of the complements
     - ``eco1_n21``, ``_00095_`` (QN of write-data bit 10)
     - ``eco1_c190/B2`` (``eco1_net3502``)
   * - ``sat_sweep[3]``
     - ``eco1_spare_2_ao22``, AND2 (B1, B2 tied low)
     - ``eco1_net3502``, ``_07075_``
     - ``eco1_c323/A1`` (``eco1_net3502``)

The plan names 23 nets whose wiring changes: the 8 new outputs
(``eco2_n0`` to ``eco2_n7``), the two clear nets, which leave SAT gate pins
and feed spares, the 8 write-data nets, and the tie nets of sets 2, 6, 7, 8
and 17. The bar of 53 (23 and at most 30 released neighbours) was committed
in 051f214, before the first route run. The patched 1.1 layout netlist was
checked against the 1.2 netlist on 131,072 fresh patterns, with no
difference.

Routing
-------

The spares used lose dont_touch, and their pins take the new nets. Every
changed net loses its wiring and is routed whole, in a scratch copy of the
layout where each other net (21,416, of which 689 are clock nets) is
special wiring with the same shapes. A dump of every signal shape of the
copy matched the rewired layout's before routing. The copy loses the clock
nets' double spacing, which let a first route hug the clock trunks and
raised the mean clock arrival at SS by 4 ps; M4 and M5 blockages around the
clock wires now keep that spacing.

Eight neighbours had to be released and routed whole with the patch: six
(``_02935_``, ``_11270_``, ``_12669_``, ``_12744_``, ``_13219_``,
``net891``) shut in the output pin of ``eco1_spare_7_ao22``, and two
(``net1172``, ``net2914``) for one marker that stayed after three router
calls. The area of sets 6 and 7 is crowded, so two of them detour:
``_12669_`` from 28.7 to 117.2 um and ``net891`` from 41.8 to 131.7 um.
The routed nets were spliced into the rewired DEF, and the final database
writes that DEF again byte for byte.

.. list-table:: Core, 1.1 and 1.2 (sign-off unless named)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (fillers included; DEF comparison and sign-off)
   * - nets with other wiring (sign-off's count)
     -
     - 31 (23 planned, 8 released neighbours), bar 53
   * - router rule check, whole core
     - 0
     - 0
   * - wire length
     - 190,818 um
     - 191,820 um
   * - setup slack, worst of all modes and corners (estimates: SRAM paths)
     - +11.6 ps (SS)
     - +11.2 ps (SS, weight bank 3's read data into
       ``u_regs.sat_accumulate[3]``)
   * - hold slack
     - +12.7 ps (FF)
     - +12.7 ps (FF)
   * - clock latency (mean at SS), skew
     - 249.0 ps, 21.1 ps
     - 249.0 ps, 21.0 ps
   * - static IR drop VDD / VSS
     - 0.80% / 0.75%
     - 0.80% / 0.75% (estimates)
   * - DRC (deck, sampled windows), LVS
     - 0, pass
     - 0, pass

Timing of the paths that the change touches
-------------------------------------------

The ECO's timing sessions (``reports/timing.rpt``, both layouts with their
own parasitics) name each leg, since none is among the worst paths of a
report. The clear's legs are the clk paths through the patched pins, the
ring_clk paths from ``cross_data`` against the constraints' 1176 ps maximum
delay (no hold check applies there), and the bank path that ends at the
same flops.

.. list-table:: ECO-stage timing, slack in ps
   :header-rows: 1

   * - path
     - 1.1
     - 1.2
   * - weight bank 3 read data to ``sat_accumulate[3]``, setup SS
     - +6.7
     - +6.3
   * - core, worst setup SS / worst hold FF
     - +4.8 / +12.9
     - +5.4 / +12.9
   * - clear legs from clk, setup SS, worst of eight
     - +461.8
     - +203.6 (into ``eco1_c94/B1``)
   * - clear legs from clk, hold FF, worst of eight
     - +80.7
     - +136.4 (into ``eco1_c190/B2``)
   * - clear legs from ring_clk, maximum delay SS, worst of eight
     - +419.9
     - +168.0
   * - ``cross_data`` to a SAT flop, maximum delay SS, worst of eight
     - no such path
     - +594.0 (``sat_sweep[0]``)

The clear net ``eco1_net3502`` now carries the core's worst slew, 282.8 ps
at SS against the 320 ps limit (1.1's worst was 229.8 ps). The crossings
report of sign-off lists each SAT flop as a qualified destination of
``cross_data``, for example::

    func  u_ring_node.cross_data[0]  ring_clk  u_regs.sat_accumulate[0]  clk  qualified/u_ring_node.cross_read

Views
-----

GDS, LEF, Liberty at SS, TT and FF (each in a session of its own), netlist
and SPEF. The LEF equals 1.1's in every pin, pin order and outline, so the
cluster keeps its 1.1 layout, H-tree and bumps.

Sign-off
--------

``signoff/ncc_core_eco2.toml`` includes the core's locked limits unchanged.
Its frozen table starts from the 1.1 core's final DEF and keeps pins, pin
order, outline, placement, the clock tree and the base layers, with no
except entry. Every check passed; the first run failed only its record
check, since ``runs/signoff.csv`` had no row for the new configuration yet.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - frozen
     - pins, pin order, outline, placement, clock tree, base layers: 0
       changes
   * - goals
     - cells_added, cells_removed, cells_resized, cells_moved 0 (at most
       0); nets_rerouted 31 (at most 53)
   * - equivalence, RTL
     - the final netlist equals the 1.2 synthesized netlist (4,078
       registers); the RTL check runs against the 1.2 sources
   * - bench, coverage, mutants (1.2 sources)
     - 12 runs pass; lines 99.67%, branches 99.48%; mutants 29 of 30 and 20
       of 20

Cluster
-------

The core keeps its pins, pin order and outline, so the cluster's 1.1
layout stays as it is: ``eco2-cluster`` copies the 1.1 cluster's DEF,
database and netlist and fails unless each equals 1.1's byte for byte, and
merges the GDS anew with the 1.2 core's. The first sign-off run of
``signoff/ncc_cluster_eco2.toml`` with ``--record`` on the integration build
passed 28 checks, levels included (the core's own run passed on the same
GDS), and stayed open on two items. Its frozen table started from the 1.1
cluster's final DEF, with goals of no cell added and no net rerouted, and
the sign-off command refused it ("frozen.start is the final layout
itself"): the 1.2 cluster's DEF is that file byte for byte, so the
comparison could show no change whatever was built. The fault was in the
configuration (design review R5-1). Since release 1.2.1 the cluster's
configuration has no frozen table and no ECO goals, the byte comparison and
the mask list show the layout unchanged, and the release run of 475e22d
gives ``ncc_cluster_eco2`` SIGNOFF PASS under the release bars with 30
checks (the release 1.2 record, section 1.2.1).

.. list-table:: Cluster, 1.1 and 1.2 (sign-off)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup slack, hold slack
     - +174.2 ps, +13.0 ps
     - +174.2 ps, +13.0 ps
   * - static IR drop VDD / VSS (estimates)
     - 1.13% / 1.15%
     - 1.13% / 1.15%
   * - clock slew at TT
     - 27.1 ps
     - 27.1 ps
   * - DRC (deck, 308 windows), LVS
     - 0, pass
     - 0, pass
   * - power of the workload at TT (estimate)
     - 438.4 mW
     - 438.4 mW

Mask list
---------

The 1.1 and 1.2 GDS files were compared layer by layer
(``flow/eco2/masks.py``). At the core, 8 of 31 layers differ, all metal or
via: V1, M2, V2, M3, V3, M4, V4 and M5. M1 is the same once flattened, since
the new vias' M1 pads lie inside cell pins. No base layer differs. At the
cluster, the same 8 layers differ, all inside the ``ncc_core`` cell. A
re-spin of 1.2 needs those eight masks.

What was not checked
--------------------

- The deck runs on the windows that sign-off draws, so DRC is sampled; the
  router's own check covers the whole core.
- The clock-spacing of the new wires against the clock trunks was measured
  once by a script outside the flow; the flow keeps it by blockages.
- The bench cannot tell a window of about 50 to 63 cycles after a clk reset
  from one of 64 (a window of 49 cycles or less is caught).
