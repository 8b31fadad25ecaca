ncc_core through global placement
=================================

The core is placed from the first synthesized netlist (NUM_ENGINES = 4,
16,516 cells and 3,873 registers after synthesis, 12 SRAMs) in the first
outline, 164.97 um across by 111.24 um tall. The core rows fill
164.97 x 110.16 um, with two empty rows of margin to the north and south.
The stages are floorplan, pdn, scan_swap, place and stitch, one script each
in ``flow/core``. Timing is at SS (0.63 V, 100 C) with ideal clocks,
1176 ps, 5% OCV, 10% on the SRAMs and 35 ps setup uncertainty, on
placement estimates.

.. image:: ncc_core_placed.png
   :width: 600

The picture has north up and the spine-facing pin edge on the left. The
logic gathers in the 26 um band between the SRAM rows and spreads into the
channels beside the SRAM pins.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - SRAM
     - master
     - origin (um)
     - orientation
   * - ``u_fanin.u_dir``
     - fakeram7_256x32
     - 24.030, 68.700
     - MY
   * - ``u_fanin.u_entry``
     - fakeram_256x64
     - 48.438, 68.700
     - R0
   * - ``g_engine[0].u_engine.u_bank``
     - fakeram_256x64
     - 65.178, 68.700
     - MY
   * - ``g_engine[0].u_engine.u_state``
     - fakeregfile_64x64
     - 106.758, 82.700
     - R0
   * - ``g_engine[1].u_engine.u_bank``
     - fakeram_256x64
     - 115.128, 68.700
     - MY
   * - ``g_engine[1].u_engine.u_state``
     - fakeregfile_64x64
     - 156.610, 82.700
     - R0
   * - ``u_fanout.u_dir``
     - fakeram7_256x32
     - 24.030, 0.540
     - MY
   * - ``u_fanout.u_entry``
     - fakeram7_128x64
     - 48.438, 0.540
     - R0
   * - ``g_engine[2].u_engine.u_bank``
     - fakeram_256x64
     - 65.178, 0.540
     - MY
   * - ``g_engine[2].u_engine.u_state``
     - fakeregfile_64x64
     - 106.758, 0.540
     - R0
   * - ``g_engine[3].u_engine.u_bank``
     - fakeram_256x64
     - 115.128, 0.540
     - MY
   * - ``g_engine[3].u_engine.u_state``
     - fakeregfile_64x64
     - 156.610, 0.540
     - R0

The interface strip along the pins is 24.0 um wide, the table channels are
16.05 um, the engine channels 24.76 to 24.86 um, and the band between the
rows is 26.16 um. The directory and the entry table of each side face each
other, and so do the weight bank and the state memory of each engine; every
other pair of SRAMs stands back to back.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - constraints
     - stage
     - WNS (ps)
     - TNS (ps)
     - utilization
     - densest 11 um tile
     - flow checks
   * - 1
     - first ``sdc/ncc_core.sdc``
     - stitch
     - -307.7
     - -693.5
     - 46.5%
     - 61%
     - failed: 1 query matches nothing
   * - 2
     - chain 7 ports on ring_clk
     - place
     - +19.8
     - 0
     - 46%
     - 63%
     - passed
   * - 2
     - chain 7 ports on ring_clk
     - stitch
     - +65.6
     - 0
     - 46.5%
     - 62%
     - passed
   * - 3
     - present ``sdc/ncc_core.sdc``
     - place
     - +61.7
     - 0
     - 46%
     - 63%
     - passed
   * - 3
     - present ``sdc/ncc_core.sdc``
     - stitch
     - -307.7
     - -560.6
     - 46.5%
     - 62%
     - passed

Utilization counts cells, taps and SRAMs over the core, as the floorplan
check does. Run 3 is ``make stitch-core`` from the project's own netlist.

Outer rails without vias
------------------------

With the core filling the die, the VSS rails on the north and south edges
lay half outside it, and every via to them was dropped::

    [WARNING PDN-0242] Every via above the rail VSS (0.0000, -0.0090) - (23.0040, 0.0090) on M2 failed

We moved the rows in by two rows (0.54 um) at the north and south and
shifted the M4 tracks to start at 24 nm, so the pins of the SRAMs flush with
both rows still land on M4 tracks. After that no via failed, and both nets
passed ``check_power_grid``.

Synchronizers
-------------

The first rule for synchronizer stages looked for a register of the other
clock right at D. The ring node's synchronizers have a synchronous reset
gate there, so only the two reset synchronizers (10 stages) were found. A
cone of two cells found them, but also took register file bits and a
reset-driven register as stages (27). With at most one other source before
D, no loop back to the flop itself and a single load behind it, the query
finds the 16 stages of the two reset synchronizers and the three ring node
synchronizers, and they stay plain flops.

Checks that did not look
------------------------

The first constraint check wrapped the object queries, which the layout
tool's own SDC reader does not call, so an exception on
``u_reset_clk.timed[1]*`` (the instance is ``u_reset_sync``) passed
silently. The check now reads the reader's messages::

    [WARNING STA-0349] instance 'u_reset_clk.timed[1]*' not found.
    CHECK FAILED: 1 constraint queries match nothing

The constraints have since been corrected. Before legalization,
``check_power_grid`` reported 14,920 pieces of VDD cut off, because unplaced
rails do not meet the grid, and 3,857 SI pins were open. The place stage now
legalizes before its checks, and each scan flop's SI takes its own QN until
the chains are stitched. Placement had also buffered scan_en with 185
repeaters before stitching. The stitch stage removes them and builds the
tree by location, 256 BUFx4 at the loads and 16 above them.

Chain 7 constraints
-------------------

The ring_clk chain is the eighth, so scan_in[7] and scan_out[7] carry
ring_clk data, but the constraints time every scan port against clk::

    scan_out[7]  u_ring_node.out_frame[1]  output_delay  ring_clk -> clk  -307.8
    u_ring_node.tail[2]/SI  scan_in[7]     setup         clk -> ring_clk  -252.9

Run 2 timed the two ports against ring_clk in a copy of the constraints, and
the stitched core then met timing. ``sdc/ncc_core.sdc`` needs that change.

Worst paths
-----------

In run 2 the worst paths are the accumulate stage of an engine, from the
weight bank's read data to the state word register::

    g_engine[3].u_engine.u_bank.u_macro/rd_out[16]  239.8   SRAM read, 10% derate
    _26093_ ... _26116_ (FAx1, 12 in a ripple chain)  810.9
    g_engine[3].u_engine.sw_word[29]/D            1035.6   required 1101.2, slack +65.6

They are followed by the fan-out walk (+84.8 ps) and the mirror receive count
into an engine's forwarding compare (+107.9 ps). An earlier placement of the
same netlist put the fire update first, from
``g_engine[2].u_engine.u_update.s2_th_leak[0]`` through 16 full adders to
``sw_word[14]`` (+36.7 ps). Both adders are ripple chains, which is where
synthesis can buy time if later stages need it.

Not checked
-----------

Hold, the clock tree, routing, IR drop and port budgets in the cluster were
not run. One global route of run 2's placement on M2 to M5 (outside the
flow) ended with no overflow, so no placement blockage was put in the
channels. ``signoff run --early`` passed on run 3's DEF (taps, constraints,
exceptions). At 46.5% after placement the core is below the 56% target: the
synthesized logic is 2,340 um2, not the 3,700 um2 that sized the outline, so
the first routed run will show how far the outline can shrink.
