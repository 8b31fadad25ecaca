ncc_core from the stitched placement to GDS
===========================================

The core is taken from the stitched placement (16,573 cells, 12 SRAMs, in
144.99 x 111.24 um) through four more stages, each a script in
``flow/core`` that reads the database of the one before it: ``cts`` (clock
trees, port buffers, setup and hold repair), ``route`` (global route, repair
on the global routes, detailed route on M2 to M5, extraction), ``eco``
(repair on the extracted parasitics and routing of what changed) and
``finish`` (fillers, ``final.def``, ``final.v``, ``final.spef``). ``gds.py``
merges the kit's cell layouts under ``final.def``, and ``abstract.tcl``
writes the cluster's views from the finished core. Setup is judged at SS
and hold at SS and FF, in the functional mode and in scan shift.

.. image:: ncc_core_routed.png
   :width: 600

The picture is the routed core before the fillers, north up, pins on the
left. ``make gds-core views-core picture-core`` builds everything from the
stitched database in about two minutes on four threads, most of it in
detailed routing (32 s).

Stage figures
-------------

Slacks are in ps at the worst corner and mode, on the stage's own
estimate: placement wires for ``stitch`` and ``cts``, global routes for
the repaired global route, and extraction with the kit's rules from
``route`` on. Latency is the early to late network latency of ``clk`` at
SS with derates, over all flops and SRAM clock pins. Cell area counts
standard cells and taps, without SRAMs or fillers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - router markers
     - cell area (um2)
     - utilization
     - clk latency SS (ps)
     - hold cells
   * - stitch (ideal clocks)
     - +26.0
     - 0
     - not timed
     -
     -
     - 3,002
     - 53%
     - 0
     - 0
   * - cts
     - +42.9
     - 0
     - +10.1
     -
     -
     - 3,142
     - 54%
     - 245 to 312
     - 568, 1.31%
   * - global route, repaired
     - +24.1
     - 0
     - +11.0
     - 0
     -
     - 3,193
     - 54%
     -
     -
   * - route, extracted
     - +32.3
     - 0
     - +11.2
     -
     - 8
     - 3,193
     - 54%
     - 231 to 295
     - 789, 1.70%
   * - eco, extracted
     - +32.3
     - 0
     - +14.4
     -
     - 8
     - 3,211
     - 55%
     - 231 to 295
     - 1,153, 2.37%
   * - finish
     - +32.3
     - 0
     - +14.4
     -
     - 8
     - 3,211
     - 55%
     - 231 to 295
     - 1,153, 2.37%

Sign-off's own timing of ``final.def`` reads +38.2 ps of setup slack and
+14.3 ps of hold slack over both modes and all three corners.

Clock tree
----------

The ``clk`` tree has a BUFx12f root at the west pin and BUFx4 to BUFx12f
cells below it, on M5 wire values, with a skew bound of 30 ps. The tree
builder reported it as::

    [INFO CTS-0901]  Latency 278.3 - 294.9 ps, skew 16.7 ps, largest slew at a register 41.6 ps, wire 8285 um
    [INFO CTS-0901]  Latency 224.2 - 226.5 ps, skew 2.3 ps, largest slew at a register 24.0 ps, wire 403 um

The first line is ``clk`` (3,964 sinks), the second ``ring_clk`` (105).
After routing, the mean arrival at the flops is 259.5 ps at SS and 141.4 ps
at FF, inside the 300 ps of the plan, and the 16 SRAM clock pins lie
between 4.5 ps before and 9.9 ps after that mean.

We first took the SRAM clock pins off ``clk`` before the tree was built and
hung each on the flop leaf nearest to it afterwards. The leaves then drove
up to three SRAM pins each over as much as 53 um of wire, and the SRAMs were
clocked 130 ps after their flops::

    14   87.4  247.7   78.2 1455.9 ^ clkbuf_leaf_164_clk/Y (BUFx6f_ASAP7_75t_R)
              234.5   64.3 1520.3 ^ g_engine[0].u_engine.u_bank.u_macro/clk (fakeram_256x64)

The layout tool's tree builder does not put the SRAMs on a tree of their
own: left on the net, every SRAM clock pin gets its own leaf buffer on the
register tree, balanced with the flops. That is what the stage does now.

.. list-table::
   :header-rows: 1

   * - SRAM clocks
     - SRAM arrival
     - hold cells after cts
     - setup WNS after cts (ps)
   * - hung on flop leaves after the tree
     - 130 ps after the flops
     - 877
     - +4.6
   * - left on ``clk`` for the tree builder
     - inside the flops' spread
     - 673
     - +30.0

Both rows come from the same trial script on the same placement, before
port buffers and the shift mode were added to the stage.

Hold and the shift mode
-----------------------

Hold is repaired to 10 ps past zero, with the HB delay cells freed for it,
at the tree, on the global routes and once more on the extracted wires in
the ``eco`` stage. Every SRAM input needs about 50 ps (the SRAM views ask
50 ps of hold), and two HB cells at one input are common. The hold cells
take 74.0 um2, 2.37% of the cell area, against the limit of 8%
(``make check-hold``).

The first sign-off run failed hold in the shift mode only::

    fail hold/shift/FF: -0.011538 ns (at least 0), u_ring_node.cross_data[1]$_DFFE_PP_/QN to u_regs.th_base[3][1]$_SDFFE_PP0P_/D; 10 of 9428 endpoints miss

In shift both clocks run in phase, so the ring node's words into ``clk``
are timed for hold, and ``ring_clk`` reaches its flops about 35 ps before
``clk``. The functional constraints leave those paths out of hold, so the
flow never saw them. Every stage behind the tree now times the shift mode
in two scenes of its own, and repair sees both modes.

The same run found a hold cell (HB1) driving an SRAM address pin through
17 fF at a slew of 391 ps against 320 ps, and ``ring_out_ready`` without a
port buffer, because setup repair had taken out the one placement buffer on
it. Slews are now repaired again behind hold repair, and setup repair keeps
the buffers that it finds.

Routing
-------

Global routing runs on M2 to M5 with 10% of M2 and M4 and 30% of M3 and M5
held back. Only M2 and M4 run east-west, and every such wire inside an SRAM
row has to use the band or the margin rows, so those two layers keep most
of their tracks. The route ends with no overflow and 10 gcell edges over
the reduced capacity. The tightest spot is the band in front of the second
weight bank::

    [INFO GRT-9011] Tightest area (100.3, 52.4) (102.6, 54.7) um: 119% of what detailed routing can fill; 3.7% of the die is above 100%.

Detailed routing ends after 8 rounds with 8 markers, all of them between
the obstructions of two SRAMs that the floorplan puts back to back 10 and
20 nm apart, on M1 to M4, where no wire runs. The router cannot clear them,
and sign-off's routing check does not count them. ASAP7 has no antenna
rules, so the antenna repair finds nothing.

Three things stopped the first attempts.

* The router found no access point on any pin of the two north state
  memories (DRT-0073, 416 pins). A block's pins are reached on M4 tracks
  only, and a 28 um memory flush with the north edge has its pins 16 nm off
  them. The floorplan now sets such a macro 32 nm low, and the floorplan
  check allows a macro up to one M4 pitch below the north edge.
* Before that cause was found, the M5 strap offset was moved from 1.2 to
  3.951 um, which keeps every strap pair 1.8 um clear of every SRAM pin
  face. The change did not cure the access points, but the vias under the
  straps no longer stand 0.2 um in front of the pins of the east state
  memories and the second weight bank, so it was kept.
* With M1 open to signal wires, the router left M1 jogs over cell pins,
  and sign-off's DRC found one in its sampled windows::

      fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (98.72, 65.47)

  Wires now run on M2 to M5, and M1 only reaches the pins, as in the kit's
  own flow. ``final.def`` has no M1 wire segment.

Views
-----

The views are written from ``final.odb`` and ``final.spef`` with the
propagated, routed clock tree, one corner a session, from a copy of the
constraints without ``set_driving_cell`` and ``set_timing_derate``. The
cluster puts its own 5% derate on each whole arc.

.. list-table::
   :header-rows: 1

   * - view
     - setup slack (ps)
     - hold slack (ps)
     - clk latency (ps)
     - ev_in_valid setup / hold at the smallest slew (ps)
   * - ``ncc_core_slow.lib`` (SS)
     - +95.7
     - +47.7
     - 230 to 277
     - 165.2 / 118.6
   * - ``ncc_core_typical.lib`` (TT)
     - +261.7
     - +28.7
     - 165 to 198
     -
   * - ``ncc_core_fast.lib`` (FF)
     - +329.1
     - +18.7
     - 129 to 154
     -

With the tree in the model, an input's setup and hold now count from the
``clk`` pin of the core and carry its insertion delay. The abstract is
144.99 x 111.24 um with 249 signal pins on M4 at the west edge and VDD and
VSS on the M5 straps.

Sign-off
--------

The full run on the first routed layout (``signoff run
signoff/ncc_core.toml``) ended ``SIGNOFF FAIL``, with 20 checks passed.
The slack, electrical and DRC faults above were mended in the flow, and a
run of the logic, layout, decks and timing groups on the present layout
(``--only logic,layout,decks,timing``) passes all but power and IR.

.. list-table::
   :header-rows: 1

   * - check
     - result on the present layout
     - cause
   * - bench (open)
     - 2 of 16 runs fail on the RTL (table_reads, ring_resets)
     - bench and RTL, still being written
   * - coverage, mutants
     - not measured
     - table_reads fails on the RTL
   * - gatesim, synthesized netlist
     - all 12 runs fail from the all-ones start, and 3 from random starts
     - ``ring read response header: expected c006, seen ffc0`` at 107.5 ns
   * - gatesim, final netlist
     - 12 of 12 runs fail
     - the bench's own check
   * - power, IR
     - not measured
     - the workload fails on the final netlist
   * - record
     - no row in ``runs/signoff.csv``
     - no run recorded yet

On the final netlist every run stops at the bench's check that ring outputs
hold between ``ring_clk`` edges::

    ERROR at 1792.000 ns, cycle 1524: ring outputs changed between edges: 20089 -> 200c9

The bench counts ``scan_out`` among the ring outputs. In the RTL those
ports are tied low, but in the layout chains 0 to 6 end on ``clk`` flops,
whose last bit moves with ``clk`` in the functional mode (the low byte
above is ``scan_out``, and bit 6 changes). The check must leave
``scan_out[6:0]`` out, or time them on ``clk``. Until then the workload
does not finish on the final netlist, and sign-off measures neither power
nor IR drop.

To see those two classes, we ran power and IR once on a scratch copy of
the project whose bench compares only ``scan_out[7]`` among the ring
outputs. Both passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - power on the workload at TT
     - 54.7 mW, 49.9 mW of it in the SRAMs
     -
   * - drop on VDD
     - 0.79% (5.56 mV), at the third state memory
     - 1.0%
   * - drop on VSS
     - 0.75% (5.25 mV), at the first state memory
     - 1.0%

Not checked
-----------

Coverage and mutants were not measured, and power and IR drop only with
the scratch bench, for the reasons above. The DRC deck samples 36 of the die's 180 windows, so markers in the
others are unseen. Flat timing with the cluster, the clock figures at the
cluster pin and the scan shift simulation belong to the project's own
checks and were not run here.
