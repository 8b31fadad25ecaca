ncc_core through global placement
=================================

The core is placed from the present netlist (NUM_ENGINES = 4, 16,595 cells
and 4,053 registers after synthesis, 12 SRAMs) in the second outline,
144.99 um across by 111.24 um tall. The core rows fill 144.99 x 110.16 um,
with two empty rows of margin to the north and south. The stages are
floorplan, pdn, scan_swap, place and stitch, one script each in
``flow/core``, and ``abstract.tcl`` writes the views for the cluster from
the stitched database. Timing is at SS (0.63 V, 100 C) with ideal clocks,
1176 ps, 5% OCV, 10% on the SRAMs and 35 ps setup uncertainty, on placement
estimates, against a placement target of -59 ps WNS.

.. image:: ncc_core_placed.png
   :width: 600

The picture has north up and the spine-facing pin edge on the left. The
logic gathers in the 26 um band between the SRAM rows and spreads into the
channels beside the SRAM pins.

Outline
-------

The first outline (165 um across) was sized from 3,700 um2 of planned
logic. Synthesis gives 2,390 um2, and the first placement read 46.5%, well
short of the 56% that the routed core should reach. We sized the second
outline from the placed cells plus what the clock tree and repair will add:

.. list-table::
   :header-rows: 1

   * - part
     - area (um2)
   * - placed cells with scan flops, scan_en tree, taps and end caps
     - 3,000
   * - clock tree, about 200 buffers (BUFx4 to BUFx8) for 4,053 flops,
       about 500 clock gates and 12 SRAMs
     - 50
   * - hold repair, two cells of about 0.1 um2 at each of the 1,095 SRAM
       inputs
     - 220
   * - setup repair after the tree, 5%
     - 150
   * - routed cells
     - 3,420
   * - SRAMs
     - 5,511

At 56% the core needs (3,420 + 5,511) / 0.56 = 15,948 um2, which is 144.8 um
across at the kept height of 110.16 um. We rounded up to 2,685 sites,
144.99 um, so the core is 15,972 um2 and reads 56% at 3,433 um2 of routed
cells. The site count is odd on purpose. The width is then an odd multiple
of 18 nm, the M1 and M3 tracks lie symmetric about the centre line, and a
copy mirrored in the cluster with its origin on the 36 nm grid lands on the
same tracks. The M5 tracks start at half the width's remainder on their
48 nm pitch (15 nm here) for the same reason. The height stays 110.16 um,
which keeps the 26.16 um band between the stacked 42 um SRAMs.

The 20 um came out of the channels:

.. list-table::
   :header-rows: 1

   * - channel
     - first outline (um)
     - second outline (um)
   * - interface strip along the pins
     - 24.03
     - 12.04
   * - table channels
     - 16.05
     - 13.02
   * - engine channels
     - 24.76 to 24.86
     - 22.17 to 22.32
   * - band between the SRAM rows
     - 26.16
     - 26.16

Most of the cut went to the interface strip. In the first outline its
western 11 um held 1 to 16% of cells in every tile, because the interface
logic sat in the band next to the tables. The table channels face about 210
SRAM pins each and the engine channels about 340, and each keeps room for
five hold buffers an input near the pins. All channels stay over the 10 um
that the floorplan check asks in front of SRAM pins.

.. list-table::
   :header-rows: 1

   * - SRAM
     - master
     - origin (um)
     - orientation
   * - ``u_fanin.u_dir``
     - fakeram7_256x32
     - 12.042, 68.700
     - MY
   * - ``u_fanin.u_entry``
     - fakeram_256x64
     - 33.426, 68.700
     - R0
   * - ``g_engine[0].u_engine.u_bank``
     - fakeram_256x64
     - 50.220, 68.700
     - MY
   * - ``g_engine[0].u_engine.u_state``
     - fakeregfile_64x64
     - 89.262, 82.668
     - R0
   * - ``g_engine[1].u_engine.u_bank``
     - fakeram_256x64
     - 97.740, 68.700
     - MY
   * - ``g_engine[1].u_engine.u_state``
     - fakeregfile_64x64
     - 136.630, 82.668
     - R0
   * - ``u_fanout.u_dir``
     - fakeram7_256x32
     - 12.042, 0.540
     - MY
   * - ``u_fanout.u_entry``
     - fakeram7_128x64
     - 33.426, 0.540
     - R0
   * - ``g_engine[2].u_engine.u_bank``
     - fakeram_256x64
     - 50.220, 0.540
     - MY
   * - ``g_engine[2].u_engine.u_state``
     - fakeregfile_64x64
     - 89.262, 0.540
     - R0
   * - ``g_engine[3].u_engine.u_bank``
     - fakeram_256x64
     - 97.740, 0.540
     - MY
   * - ``g_engine[3].u_engine.u_state``
     - fakeregfile_64x64
     - 136.630, 0.540
     - R0

The north state memories stand 32 nm below the core edge, which puts
their pins on M4 tracks. Where two SRAMs stand back to back, the gap is
74 nm (entry table to first weight bank) or 118 nm (state memory to the
next weight bank), just over the 72 nm that M4 asks between wide shapes.
The SRAMs' obstructions fill their outlines on M1 to M4, and backs 10 and
20 nm apart had left 8 markers that the router could not clear.

Runs
----

Both netlists were placed in both outlines with the same scripts and
constraints, so that the outline is the only change within a pair.
Utilization counts cells, taps and SRAMs over the core, as the floorplan
check does. The global route is a trial on M2 to M5 outside the flow,
timed on its own estimates with no repair.

.. list-table::
   :header-rows: 1

   * - netlist
     - outline (um)
     - utilization
     - densest 11 um tile
     - WNS place / stitch (ps)
     - TNS stitch (ps)
     - route overflow
     - gcells over 100%
     - WNS / TNS routed (ps)
   * - 16,386 cells
     - 165 x 111
     - 46.5%
     - 62%
     - +35.5 / +67.5
     - 0
     - 0
     - 1.8%
     - -127.4 / -157.5
   * - 16,386 cells
     - 145 x 111
     - 52.8%
     - 62%
     - +18.9 / +28.8
     - 0
     - 0
     - 3.0%
     - -31.2 / -60.1
   * - 16,758 cells
     - 165 x 111
     - 46.9%
     - 63%
     - +33.4 / +44.5
     - 0
     - 0
     - 1.8%
     - 0 / 0
   * - 16,758 cells
     - 145 x 111
     - 53.3%
     - 63%
     - +1.0 / +5.1
     - 0
     - 0
     - 4.1%
     - -23.1 / -183.0
   * - 16,595 cells
     - 165 x 111
     - 46.9%
     - 61%
     - +34.0 / +40.5
     - 0
     - 0
     - 2.9%
     - -139.3 / -712.7
   * - 16,595 cells
     - 145 x 111
     - 53.3%
     - 62%
     - +24.6 / +26.5
     - 0
     - 0
     - 3.8%
     - -230.3 / -385.1

The last row is ``make stitch-core`` on the present RTL and constraints.
The smaller outline costs 10 to 40 ps of placed slack, and the routed
estimate swings either way with the placement. The global route ends
without overflow in every run, but the share of gcells that it fills beyond
what detailed routing can take rose from about 2% to about 4%. The tightest
spots are the mouths of the engine channels into the band and the foot of
the last engine's channel::

    [INFO GRT-9011] Tightest area (96.9, 43.3) (99.2, 45.6) um: 117% of what detailed routing can fill; 4.1% of the die is above 100%.
    [INFO GRT-9011] Tightest area (111.7, 0.0) (114.0, 2.3) um: 121% of what detailed routing can fill; 3.8% of the die is above 100%.

The worst routed estimate in both outlines of the present netlist is the
table port's read response, which gathers words from across the core
through x1 gates that drive 15 to 30 fF without repair::

    u_table_port.op_half/QN                      50.3
    _25637_/Y  AO21x1   19.5 fF                 700.8
    _25640_/Y  OR3x1    30.3 fF                 960.0
    _25657_/Y  OA21x2   14.9 fF                1182.1
    u_table_port.resp_data[25]/D               1306.7   required 1076.5, slack -230.3

On placement estimates the same path has +80.1 ps, so it is the repair
after the tree, not the outline, that must buffer it.

Stitched netlist names
----------------------

Sign-off's netlist reader refused the stitched layout::

    final.v:83970: ERROR: Cannot add cell '\scan_en_tree_0_0' because a signal with the same name was already created

The stitch stage gave each scan_en buffer and its output net the same
name. Buffers are now ``scan_en_buf_LEVEL_INDEX`` and their nets
``scan_en_net_LEVEL_INDEX``. No cell of ``stitch.v`` now shares a name with a
net, and sign-off's structure check reads the stitched DEF.

Supply pins
-----------

pdngen made pins not only of the M5 straps but also of the M1 and M2 rail
ends on the west and east edges (300 shapes each), so the abstract offered
supply pins among the signal pins. The pdn stage now keeps only the M5
shapes as pins, and the floorplan check looks at every layer of a supply
pin, not just the first. It fails the first outline's DEF on that count.

Outer rails without vias
------------------------

With the core filling the die, the VSS rails on the north and south edges
lay half outside it, and every via to them was dropped::

    [WARNING PDN-0242] Every via above the rail VSS (0.0000, -0.0090) - (23.0040, 0.0090) on M2 failed

The rows are moved in by two rows (0.54 um) at the north and south, and the
M4 tracks start at 24 nm, so the pins of the SRAMs flush with both rows
still land on M4 tracks. No via fails now, and both nets pass
``check_power_grid``.

Synchronizers
-------------

A stage of a synchronizer is a flop whose D has at most one other source
than a register of another clock or an asynchronous input, with no loop
back to itself and a single load behind it. The query finds the 16 stages
of the two reset synchronizers and the three ring node synchronizers, and
they stay plain flops, off the chains. A first rule that looked only right
at D found 10, and a cone of two cells took 27, with register file bits
among them.

Buffers and inverters do not count towards the two cells. After the port
budgets changed, synthesis drove the clk reset through three inverters
into ``u_ring_node.u_sync_clk_up``, and the query then missed both of its
stages, which went onto chain 7 as scan flops.

Checks that did not look
------------------------

The first constraint check wrapped the object queries, which the layout
tool's own SDC reader does not call, so an exception on
``u_reset_clk.timed[1]*`` (the instance is ``u_reset_sync``) passed
silently. The check now reads the reader's messages::

    [WARNING STA-0349] instance 'u_reset_clk.timed[1]*' not found.
    CHECK FAILED: 1 constraint queries match nothing

Before legalization, ``check_power_grid`` reported 14,920 pieces of VDD cut
off, because unplaced rails do not meet the grid, and 3,857 SI pins were
open. The place stage now legalizes before its checks, and each scan flop's
SI takes its own QN until the chains are stitched. Placement buffers
scan_en (183 repeaters this run) before the chains exist, so the stitch
stage removes them and builds the tree by location, 256 BUFx4 at the loads
and 16 above them.

Scan ports of chain 7 were first timed against clk, although that chain
holds the ring_clk flops, and the stitched core failed by 307.7 ps at
``scan_out[7]``. The constraints now time them on ring_clk.

Worst paths
-----------

The worst placed paths are the accumulate stage of an engine, from the
weight bank's read data through the forwarding select and a ripple of full
adders to the state word register::

    g_engine[2].u_engine.u_bank.u_macro/rd_out[0]   239.8   SRAM read, 10% derate
    _22368_ ... _22397_ (AO, AOI, 9 cells)           607.8   forwarding select
    _22398_ ... _22415_ (FAx1, 7 in a ripple chain)  893.4
    g_engine[2].u_engine.sw_word[24]/D            1090.6   required 1117.1, slack +26.5

The wires on it carry 0.6 to 12.7 fF, so it is logic, and the same stage
leads in the first outline (+40.5 ps). It is followed by a port into the
registers (+60.2 ps) and the table port (+80.1 ps). The netlist's own slack
is -111 ps with the present RTL, and the accumulate stage is where synthesis
can buy time if the tree and routing take more than the repair gives back.

Views for the cluster
---------------------

``flow/core/abstract.tcl`` writes one Liberty model a session, at SS, TT or
FF, and the LEF abstract in the SS session, into ``build/ncc_core/views``.
The model is timed from the core's constraints without
``set_driving_cell``, which would put the driver's delay into every arc.
The abstract is 144.99 x 111.24 um, with 249 signal pins on M4 at the west
edge, VDD and VSS as the M5 straps, and M1 to M5 closed over the whole core.

.. list-table::
   :header-rows: 1

   * - view
     - setup slack (ps)
     - hold slack (ps)
     - ev_in_valid setup / hold at zero slew (ps)
   * - ``ncc_core_slow.lib`` (SS)
     - +26.5
     - -12.6
     - 401.8 / -77.1
   * - ``ncc_core_typical.lib`` (TT)
     - +217.0
     - -12.5
     - 269.8 / -55.7
   * - ``ncc_core_fast.lib`` (FF)
     - +299.1
     - -11.0
     - 189.7 / -38.0

The views have ideal clocks, so the insertion delay of the core's tree
(300 ps in the budget) is not in them yet. The models leave out the ring
node's -to exceptions, which only cover paths inside the core::

    [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.

The models carry the core's own derates (5%, and 10% on the SRAMs), so a
cluster that derates every cell would count them twice on the core's arcs.
All three files read in OpenSTA, and the LEF in OpenROAD.

Not checked
-----------

Hold (the slacks above are before repair), the clock tree, detailed
routing, IR drop and the port budgets in the cluster were not run. The
global route was a trial outside the flow. ``signoff run --early`` passed
on ``stitch.def`` (taps, constraints, exceptions), and so did placement,
structure and crossings in a copy of the sign-off configuration that names
``stitch.def``, since the project's names the final DEF.
