ncc_cluster through global placement
====================================

The cluster is placed from its synthesized netlist (11,432 cells, 3,885
registers in the spine) with the eight cores as fixed blocks. The stages are
floorplan, pdn, scan_swap, place and stitch, one script each in
``flow/cluster``. Timing is at SS (0.63 V, 100 C) with ideal clocks, 1176 ps,
5% OCV and 35 ps setup uncertainty, on placement estimates. The cores are
timed by their own slow view, written from the placed core with ideal
clocks, so every figure that crosses a core pin is an estimate.

.. image:: ncc_cluster_placed.png
   :width: 300

The picture shows rows 1 and 2 and the middle channel, north up. The router
sits at the middle of the spine, each core's distributor and merge registers
stand in a column beside its pins, and repeaters of the E and W buses run
out along the middle channel.

Floorplan
---------

Every figure is worked out from the core's LEF. The first runs used the
first core outline (164.97 x 111.24 um), the later ones the resized core
(144.99 x 111.24 um) with no change to the scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - first core
     - resized core
   * - die
     - 362.394 x 471.960 um
     - 322.434 x 471.960 um
   * - left column (MY), x
     - 1.296 um
     - 1.296 um
   * - right column (R0), x
     - 196.128 um
     - 176.148 um
   * - rows 0 to 3, y
     - 2.16, 120.96, 239.76, 358.56 um
     - same
   * - spine
     - 29.862 um
     - 29.862 um
   * - channels
     - 7.560 um
     - 7.560 um

Core origins step by 2.16 um vertically, the common period of the rows
(0.27 um) and the M4 tracks (0.048 um), so the row step is 118.8 um and the
channel 7.56 um, the nearest to 8 um within the 10 um limit. The M4 track
offset is taken from the core's clk pin, which puts every core pin on a
cluster track. Horizontally the left column sits on a 0.432 um grid (sites,
M1, M3 and M5 pitches), the cluster's vertical tracks are taken from the
mirrored column, and the spine width is the one nearest 30 um that puts the
right column on the same tracks.

.. list-table:: Pins (resized core)
   :header-rows: 1

   * - ports
     - edge, layer
     - span (um)
   * - ``mesh_n_*``, ``mesh_s_*``
     - north and south, M5, every third track
     - x 151.7 to 170.7, inputs west of the centre line
   * - ``mesh_e_*``, ``mesh_w_*``
     - east and west, M6, every second track
     - y 227.5 to 244.4, centred on the middle channel (236.0)
   * - ``clk``
     - south, M7
     - x 161.232, the spine's centre line (161.217)
   * - resets, ``scan_en``, ring, spine scan ports
     - south, M7
     - x 157.9 to 162.5
   * - scan ports of the left and right cores
     - south, M7
     - x 149.7 to 157.8 and 162.6 to 170.7

Each core's distributor and merge registers (130 cells) are fenced into a
6 um strip of the spine beside that core's event pins, and each mesh output
register (65 cells) into a 20 um box beside its pins: at the spine's ends for
N and S, at the outer ends of the middle channel for E and W.

Power grid and bumps
--------------------

M1 and M2 rails and M5 straps (5.4 um) cover the spine and the channels. M6
(0.288 um, 5.4 um) and M7 (0.544 um, 10.8 um) straps cross the whole
cluster, and the M6 straps take each core's M5 strap pins by vias. M8 and M9
straps are 1.6 um wide at 8 um. V6 and V7 arrays use a 78 nm cut pitch and
V8 arrays 114 nm. Both nets pass ``check_power_grid``.

The bump pitch follows from the drop that a measured ASAP7 grid of the same
kind gave: 1.3% at 1.6 W/mm2 with each rail's bumps 50 um apart and the
current fed under 16 um pads. The drop grows with the power density and the
area that each bump feeds, so at about 1 W/mm2 (87 mW of SRAM plus the
logic over 0.15 mm2) a drop of 1.2% allows 50^2 x (1.2 / 1.3) x (1.6 / 1.0)
= 3,690 um2 a bump, about 61 um a rail. The bump count is rounded so that
the array repeats from one cluster to the next: 5 x 8 bumps a rail at
64.49 x 58.99 um on the resized die (1.24% by the same scaling), VSS offset
from VDD by half a pitch. ``flow/cluster/bumps.tcl`` writes each bump as
16 points on the M9 straps of its net under its pad into
``signoff/ncc_cluster_bumps.toml`` (640 points a net).

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 4
     - clk
     - 755, 755, 755, 755, 753 (bands from south to north)
   * - 5
     - ring_clk
     - 96
   * - 6 to 69
     - the cores' own, eight a core in mask order (l0 to l3, r0 to r3)
     - passed through

Scan swap kept the 16 synchronizer stages as plain flops and gave scan_en to
405 clock gates. Placement put 249 buffers on scan_en, which the stitch
stage replaces with a tree by location (256 BUFx4 and 16 above them).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - core views
     - constraints
     - stage
     - WNS (ps)
     - TNS (ps)
     - worst start
   * - 1
     - first outline
     - ring chain 5 on ring_clk
     - place
     - -84.6
     - -1600.0
     - ``mesh_s_out_ready``
   * - 1
     - first outline
     - ring chain 5 on ring_clk
     - stitch
     - -69.0
     - -802.3
     - ``mesh_s_out_ready``
   * - 2
     - resized
     - ring chain 5 on ring_clk
     - place
     - -143.7
     - -2103.9
     - ``u_out_south.valid`` to ``u_regs.idle_seen``
   * - 2
     - resized
     - ring chain 5 on ring_clk
     - stitch
     - -114.8
     - -2085.7
     - ``mesh_s_out_ready``
   * - 3
     - resized
     - present ``sdc/ncc_cluster.sdc``
     - place
     - -107.3
     - -2098.7
     - ``mesh_w_out_ready``
   * - 3
     - resized
     - present ``sdc/ncc_cluster.sdc``
     - stitch
     - -265.9
     - -629.5
     - ``scan_in[5]``

Run 3 is the flow as make runs it, into ``build/ncc_cluster``. Every run
passed the flow checks and missed the placement target of -59 ps. The spread
between runs 2 and 3, whose netlists differ only in the timing of two scan
ports, shows that these long paths move by some 40 ps with the placement.

By endpoint in run 3 after stitching, the spine-to-core event inputs have
+116 ps, the mirror links between partners +850 ps, the ring +662 ps and the
core scan inputs +341 ps. Every failing path ends in the spine.

Mesh ready into the router
--------------------------

In run 3 every failing path but the one of ``scan_in[5]`` starts at a
``mesh_*_out_ready`` pin, 530 ps into the cycle, and ends at an input buffer
of the router. The worst at placement::

    530.0  mesh_w_out_ready (in)
    663.9  rebuffer3109/Y (BUFx6f)        fanout 6, 25.3 fF
    799.8  _14848_/Y (OA211x2)            135.9, the wire to the middle of the spine
   1206.0  u_port_east.head_route[1]/D    required 1098.7, slack -107.3

The ready of the neighbour passes through ``ncc_mesh_out`` (``free = ~valid
| out_ready``) into the output arbiters and on into the pop, head and count
logic of all five input buffers. The output register stands by its pin, as
planned, but the router stands at the middle, 180 to 240 um away, so the
wire from the pin and some 450 ps of arbitration follow the 530 ps budget.
A trial ``repair_timing`` on run 2's placement (outside the flow) closed it
at +47 ps with 167 buffers and 353 cells resized, most of them to LVT, so
the paths close by repair, but with little margin and many LVT cells. The
lasting fix is in the RTL: a second entry in ``ncc_mesh_out`` so that
``free`` comes from a register (not full), and ``mesh_*_out_ready`` then
ends at the flops beside the pin. That costs 65 flops a side and no cycle.

Run 2 also had the router's idle flag late at placement, from
``u_out_south.valid`` at the south end to ``u_regs.idle_seen`` (-143.7 ps);
the incremental placement of the stitch stage moved it to +130 ps. The
flag takes every output register's valid from all four edges in one cycle,
which a register at each end would relieve.

Constraint findings
-------------------

The spine's ring_clk chain is chain 5, but the constraints time scan ports 0
to 5 on clk and list only the cores' chains (13, 21 .. 69) as ring_clk
chains. Run 3 shows the result::

    u_spine.u_ring_node.held/SI   scan_in[5]   setup   clk -> ring_clk   -265.9

Runs 1 and 2 used a copy of the constraints with 5 added to ``ring_chains``;
``sdc/ncc_cluster.sdc`` and ``sdc/ncc_cluster_shift.sdc`` need that change.

With the resized core's views, ``scan_out[36]`` (chain 4 of core l3) misses
its 200 ps output budget by 64.8 ps in run 2: the core's view gives 671 ps
from clk to ``scan_out`` and the wire to the south edge is 372 um. In the
functional mode scan_en is held low and the scan ports carry no function,
so either that budget or the core's scan_out timing needs a look.

The STA lists the cores' ``rst_n`` and ``ring_rst_n`` pins as unconstrained
endpoints, although the set_max_delay on the reset ports times them (+612
ps). The check of unconstrained endpoints now counts a listed pin that has a
slack as timed, and still fails on an endpoint without one.

Checks
------

``place.tcl`` and ``stitch.tcl`` stop on an unconstrained endpoint, a
constraint query that matches nothing, a core off its slot or orientation or
with pins off the M4 tracks, an illegal block placement and an open supply
pin. Each was seen to fail on a copy of run 1's placement:

.. list-table::
   :header-rows: 1

   * - fault put in
     - message
   * - output delays of the mesh outputs removed
     - ``264 unconstrained endpoints``
   * - ``u_spine.u_ring_node.requests*`` in the constraints
     - ``1 constraint queries match nothing``
   * - ``u_core_r1`` moved by 9 nm
     - ``core u_core_r1 at 196.137, 120.96, its slot is 196.128, 120.96``
   * - ``u_core_r2`` turned to MY
     - ``core u_core_r2 is MY, its column takes R0``
   * - VDD of ``u_core_l1`` disconnected
     - ``1 supply pins are not on a supply net``

``checks/cluster_floorplan_check.py`` holds the stitched DEF to the
floorplan and scan targets: cores fixed in MY and R0, channels and spine,
rows and tracks in both orientations, the keep-out around each core, pin
sides and layers, signal layers up to M7, the six spine chains and the
pass-through of the cores' chains. It passes on run 3, and its
``--self-test`` puts nine faults into a copy of the layout and names each.
``signoff run --early`` passed on run 3's stitched DEF (taps, constraints,
exceptions).

Not checked
-----------

Hold, the clock tree and the H-tree, routing, the E and W buses on M6, and
IR drop were not run. The core's views come from its placed database with
ideal clocks, so the spine-to-core and mirror slacks are estimates until the
routed core's views exist.
